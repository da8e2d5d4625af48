set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/route_reports.tcl
source $flow/route_modes.tcl

read_db $results/5_2_route.odb
# the timing graph is built here, so that its notes on the FF library are not taken for faults of the constraints
report_worst_slack -max
source $flow/supplies.tcl
set ::clock_tree_built 1
read_modes
source $flow/settings_$design.tcl
keep_spares
source $::env(RC_TCL)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_modes
report_stage_timing eco_start

# rounds on the routed database
# The last detailed route moves wires after the repair that it follows, and sign-off extracts them again, so a
# round keeps 8 ps of setup, mends every end left under 4 ps of hold or setup, and stops once 4 ps is left everywhere
# or after three rounds.
proc take_out_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Repair gives up on a few ends (RSZ-0064), such as a chain's first flop behind its scan input, where the window
# between hold at FF and setup at SS is narrower than a delay cell. An end short of setup first has the hold cells on
# its way made lighter. Then its flop takes its faster-threshold twin, whose setup and hold times are shorter, and an
# end still short of hold takes these cells in turn, the fast thresholds first since they slow down least at SS.
set end_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
# sign-off, which picks the reference register of the port budgets at each corner apart, read such ends up to 2 ps
# worse than the back end, so an end counts as clear with 4 ps to spare
proc end_clear {name} {
  set pin [get_pins $name]
  expr {[get_property $pin slack_min] >= 4.0 && [get_property $pin slack_max] >= 4.0}
}

# hold cells on the way into an end, nearest first
proc hold_cells_before {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *hold* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
      return $cells
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
}

# delay cells from slow to fast, for an end that hold padding has pushed past setup
set lighter_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# the lesser of an end's hold and setup slack
proc end_score {name} {
  set pin [get_pins $name]
  expr {min([get_property $pin slack_min], [get_property $pin slack_max])}
}

# Each change is kept only if it raises the end's lesser slack, so an end that cannot be cleared is still left at
# its best.
proc mend_end {pin} {
  global end_cells eco_cells lighter_cells
  set name [get_full_name $pin]
  set kept {}
  set best [end_score $name]

  if {[get_property $pin slack_max] < 4.0} {
    foreach cell [hold_cells_before $pin] {
      set held [[$cell getMaster] getName]
      set position [lsearch $lighter_cells $held]
      if {$position < 0} {
        continue
      }
      foreach lighter [lrange $lighter_cells [expr {$position + 1}] end] {
        $cell swapMaster [[ord::get_db] findMaster $lighter]
        set score [end_score $name]
        if {$score > $best} {
          set best $score
          set held $lighter
          lappend kept "[$cell getName] as $lighter"
        }
        if {[end_clear $name]} {
          return $kept
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $held]
    }
  }

  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$flop getMaster] getName]
  if {[regexp {^(SDFHx[0-9]+_ASAP7_75t_)} $master -> stem]} {
    foreach suffix {SL L} {
      $flop swapMaster [[ord::get_db] findMaster $stem$suffix]
      set score [end_score $name]
      if {$score > $best} {
        set best $score
        set master $stem$suffix
        lappend kept $stem$suffix
      }
      if {[end_clear $name]} {
        return $kept
      }
    }
    $flop swapMaster [[ord::get_db] findMaster $master]
  }

  if {[get_property [get_pins $name] slack_min] >= 4.0} {
    return [concat $kept "left at [format %.1f $best] ps"]
  }
  foreach cell $end_cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $name -buffer_name eco_hold_[incr eco_cells] \
      -net_name eco_hold_net_$eco_cells]
    set score [end_score $name]
    if {$score > $best} {
      set best $score
      lappend kept $cell
      if {[end_clear $name]} {
        return $kept
      }
      continue
    }
    take_out_buffer [sta::sta_to_db_inst $buffer]
  }
  return [concat $kept "left at [format %.1f $best] ps"]
}

# A clock gate whose enable comes from a port can miss setup by a few ps where the tree hangs the gate early on its
# leaf, since the gate's setup time is 60 ps. The gate then tries the kit's other clock gates, whose setup times
# differ by size and threshold, and after them a clock buffer in front, as the tree gives early memory gates, which
# also delays the flops behind it. A change is kept only if it raises the end's lesser slack and leaves the block's
# worst setup better and its worst hold no lower, or at 4 ps or more.
set gate_clock_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
proc gate_change_kept {name best setup hold} {
  expr {[end_score $name] > $best && [worst_slack -max] > $setup && [worst_slack -min] >= min($hold, 4.0)}
}

proc mend_gate_enable {pin} {
  global gate_clock_cells eco_cells
  set name [get_full_name $pin]
  set best [end_score $name]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$gate getMaster] getName]
  foreach drive {1 2 3} {
    foreach flavor {SL L R} {
      set size ICGx${drive}_ASAP7_75t_$flavor
      $gate swapMaster [[ord::get_db] findMaster $size]
      if {[gate_change_kept $name $best $setup $hold]} {
        return "as $size, [format %.1f [end_score $name]] ps"
      }
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  foreach cell $gate_clock_cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $clock_pin -buffer_name eco_gate_[incr eco_cells] \
      -net_name eco_gate_net_$eco_cells]
    if {[gate_change_kept $name $best $setup $hold]} {
      return "clock behind $cell, [format %.1f [end_score $name]] ps"
    }
    take_out_buffer [sta::sta_to_db_inst $buffer]
  }
  return "left at [format %.1f $best] ps"
}

set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*" *] -filter "lib_pin_name == ENA"]

set eco_cells 0
set mended {}
for {set round 1} {$round <= 3} {incr round} {
  if {[worst_slack -max] >= 4.0 && [worst_slack -min] >= 4.0} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 8 -repair_tns 100
  repair_timing -hold -hold_margin -0.01
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] < 4.0 || [get_property $pin slack_max] < 4.0} {
      lappend mended "[get_full_name $pin] [mend_end $pin]"
    }
  }
  foreach pin $gate_enables {
    if {[get_property $pin slack_max] < 4.0} {
      lappend mended "[get_full_name $pin] [mend_gate_enable $pin]"
    }
  }
  repair_design -slew_margin 5
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  read_modes
  report_stage_timing eco_$round
}
puts "eco: [expr {$round - 1}] rounds"
foreach line $mended {
  puts "eco: end $line"
}

check_placement -verbose
global_connect
check_supplies legal
set markers [route_markers $results/route_drc.rpt]
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "route: $markers router markers, $antennas antenna violations"

write_db $results/5_3_eco.odb
report_stage_timing eco
report_clock_tree eco
