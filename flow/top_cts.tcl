set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/route_reports.tcl
source $flow/route_modes.tcl

read_def $results/3_place.def
# the timing graph is built here, so that its notes on the FF library are not taken for faults of the constraints
report_worst_slack -max
source $flow/supplies.tcl
# the clock slew limits come in with the modes once the tree stands, since the builder would take them as its aim
# at the registers, a looser one than the libraries' own pace that it aims at without them
read_ideal_constraints $::env(SDC_FILE)
source $flow/settings_$design.tcl
keep_spares
source $::env(RC_TCL)
# the kit prices clock wires at about 51 ohm/um, and the tree runs on M5 at 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

set block [ord::get_db_block]

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
}

proc driver_pin {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $pin
  }
  return ""
}

# ports get a buffer at the pin
# Sign-off wants a buffer between every switching port and what it meets, a flop or a partition pin as well as a gate.
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] is_buffer]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -location [port_location [get_full_name $port]] \
    -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers
}
foreach port [all_outputs] {
  set driver [driver_pin [get_nets -of_objects $port]]
  if {$driver ne "" && [get_property [get_cells -of_objects $driver] is_buffer]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $port] -location [port_location [get_full_name $port]] \
    -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers
}
puts "clock tree: $port_buffers ports buffered"

# clock trunks
# Both clock pins lie under the codec, which has no rows, so the 186 um from the south channel to the channel between
# the codec and the hub cannot be buffered on the way. Sign-off's extraction prices M7 at its single width whatever the
# wire's own, 12.5 ohm/um, and a straight trunk over the codec gave 70 ps edges at its branch buffer at SS, 137 ps with
# a detour. Each trunk therefore turns into a vertical channel beside the codec, clk the west one and ring_clk the east
# one, so that the two clocks, which are asynchronous, never run side by side. Two relay buffers in that channel cut it
# into three legs of equal length, about 88 um, and each leg keeps the five-track width of M7 and a length bound
# against detours.
create_ndr -name clock_trunk -width {M7 0.16} -spacing {M7 0.072}

proc build_trunk {clock offset side cell} {
  global block channel core_margin
  set codec [$block findInst [lindex [find_macros_of sgc_codec] 0]]
  set box [$codec getBBox]
  set x [expr {[lindex [port_location $clock] 0] + $offset}]
  set branch_y [expr {[ord::dbu_to_microns [$box yMax]] + $channel / 2.0}]
  if {$side eq "west"} {
    set relay_x [expr {[ord::dbu_to_microns [$box xMin]] - $channel / 2.0}]
  } else {
    set relay_x [expr {[ord::dbu_to_microns [$box xMax]] + $channel / 2.0}]
  }
  set across [expr {abs($relay_x - $x)}]
  set leg [expr {(2.0 * $across + $branch_y - $core_margin) / 3.0}]
  set root [insert_buffer -buffer_cell $cell -net [get_nets $clock] -location [list $x $core_margin] \
    -buffer_name ${clock}_root -net_name ${clock}_port]
  # a buffer goes in right after the driver, so the root's loads stay on their net behind the branch
  set branch [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins [get_full_name $root]/Y]] \
    -location [list $x $branch_y] -buffer_name ${clock}_branch -net_name ${clock}_trunk]
  set relays {}
  foreach step {2 1} {
    set y [expr {$core_margin + $step * $leg - $across}]
    set relays [linsert $relays 0 [insert_buffer -buffer_cell $cell \
      -net [get_nets -of_objects [get_pins [get_full_name $root]/Y]] -location [list $relay_x $y] \
      -buffer_name ${clock}_relay -net_name ${clock}_feed]]
  }
  foreach driver [concat [list $root] $relays] {
    set net [get_nets -of_objects [get_pins [get_full_name $driver]/Y]]
    set_net_routing -layers M6-M7 -max_length [expr {round($leg + 10.0)}] $net
    assign_ndr -ndr clock_trunk -net [get_full_name $net]
    set_dont_touch $net
  }
  set_dont_touch [get_nets $clock]
  concat [list $root] $relays [list $branch]
}

set trunk_buffers [concat [build_trunk clk 0.0 west BUFx16f_ASAP7_75t_L] \
  [build_trunk ring_clk 2.4 east BUFx16f_ASAP7_75t_L]]
detailed_placement
foreach inst $trunk_buffers {
  set_dont_touch $inst
  set odb_inst [$block findInst [get_full_name $inst]]
  $odb_inst setPlacementStatus FIRM
  lassign [$odb_inst getLocation] x y
  puts [format "clock tree: %s at (%.2f, %.2f)" [get_full_name $inst] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# tracker behind its gates
# Each clock pin of the tracker has its own clock gate in the RTL, which is placed beside the pin, so that the builder
# balances the gate with the flops.
set memory_gates [place_memory_gates]
detailed_placement
puts "clock tree: [llength $memory_gates] memory clock gates"

# trees below the branches
# The builder balances the partitions by the clock tree delay that their views give, and the top's own flops and the
# tracker's clock pins below them.
# The spare flops wait off the clock while the tree is built. With the 14 of them among its sinks, the builder put the
# top's flops at 364 ps against 412 ps without them, and lanes 2 and 3 50 ps late, for 103 ps of skew. They join the
# nearest leaf of the top's own flops once the tree stands, so that a fix which uses one leaves the tree as it is.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    lappend spare_flops $inst
  }
}

set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $cts_buffers -max_skew 25
set taken 0
foreach entry $memory_gates {
  lassign $entry gate iterm clock pin
  incr taken [take_out_gate_buffers $gate $iterm]
}
puts "clock tree: $taken buffers taken out behind memory gates"

set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk_port\d+$} [$net getName]]} {
    continue
  }
  set flops 0
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr other
    }
  }
  if {$flops > 0 && $other == 0} {
    lappend leaves [list $net $driver]
  }
}
foreach flop $spare_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  puts [format "clock tree: %s on %s, %.1f um from its buffer" [$flop getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# edges of the top's trees
# The builder sizes its buffers for balance, and one that drove a channel wire to the lanes' clock pins left 68 ps
# edges at its far loads on the routed layout, against the limit of 70 ps. Each buffer whose loads see an edge over
# 50 ps at SS by the placement estimate is sized up, from the port downwards, until they do not or it is the largest
# cell of the tree. A branch buffer keeps its place and size, and its slow loads, the far side of the hub, are split
# off behind a buffer of their own.
set clock_edge_target 50.0
set tree_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc load_edge {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set branches [lmap {root lower upper branch} $trunk_buffers {get_full_name $branch}]
set sized 0
foreach clock [all_clocks] {
  set pending [get_nets -of_objects [get_property $clock sources]]
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set index [lsearch -exact $tree_sizes [[$inst getMaster] getName]]
      while {$index >= 0 && $index < [llength $tree_sizes] - 1 && ![$inst isDoNotTouch]
             && [load_edge $net] > $clock_edge_target} {
        incr index
        $inst swapMaster [[ord::get_db] findMaster [lindex $tree_sizes $index]]
        estimate_parasitics -placement
        incr sized
      }
      # a branch buffer is held in place, so its slow far loads are driven instead by a buffer halfway to them
      if {[get_full_name [get_cells -of_objects $driver]] in $branches && [load_edge $net] > $clock_edge_target} {
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
          if {[get_property $pin slew_max] > $clock_edge_target} {
            lappend far $pin
            lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
        }
        lassign [$inst getLocation] x y
        set middle [list [ord::dbu_to_microns [expr {int(($x + $sum_x / [llength $far]) / 2)}]] \
          [ord::dbu_to_microns [expr {int(($y + $sum_y / [llength $far]) / 2)}]]]
        set name [get_full_name [get_cells -of_objects $driver]]_far
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far -location $middle -buffer_name $name -net_name $name
        estimate_parasitics -placement
        incr sized
        puts [format "clock tree: %d loads of %s behind %s at (%.1f, %.1f)" [llength $far] [get_full_name $net] $name {*}$middle]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "clock tree: $sized steps of sizing for edges of $clock_edge_target ps"

# clock tree delay inside a partition at a given clock slew, midway between its earliest and its latest register
proc block_tree_delay {master pin slew} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *.gz $file]} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "cell (\"$master\")" $text]
    if {$start < 0} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text $start]
    if {$start < 0} {
      error "clock tree: the view of $master has no pin $pin"
    }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind;" $text $start]
      if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock tree: the view of $master gives no $kind at $pin"
      }
      if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "clock tree: the view of $master has no template $template"
      }
      set slews [split $index ,]
      set values [split $values ,]
      set i 0
      while {$i < [llength $slews] - 2 && $slew > [lindex $slews [expr {$i + 1}]]} {
        incr i
      }
      set x0 [lindex $slews $i]
      set x1 [lindex $slews [expr {$i + 1}]]
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
  }
  error "clock tree: no slow view holds $master"
}

# slowest edge at a sink buffer's input and at the sinks it drives
proc sink_edge {buffer input pins} {
  set worst [get_property [get_pins [string map {\\ ""} [$buffer getName]]/$input] slew_max]
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# a sink's own buffer or clock gate, sized and moved up a level where that serves, to bring the sink closest to its
# target at SS. a choice that keeps the edges within their target goes ahead of any that does not.
proc tune_sink_buffer {buffer clock pins target} {
  if {[string match ICG* [[$buffer getMaster] getName]]} {
    set input_name CLK
    set sizes {}
    foreach flavor {R L} {
      foreach drive {1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC} {
        lappend sizes ICGx${drive}_ASAP7_75t_$flavor
      }
    }
  } else {
    set input_name A
    set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  }
  set input [$buffer findITerm $input_name]
  set leaf [$input getNet]
  set parent $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set above [[$driver findITerm A] getNet]
      if {[regexp {^BUFx} [[$driver getMaster] getName]] && ![$above isDoNotTouch]} {
        set parent $above
      }
    }
  }
  set best ""
  foreach net [lsort -unique [list $leaf $parent]] {
    $input disconnect
    $input connect $net
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set arrival [clock_arrival [lindex $pins 0] $clock slow]
      set over [expr {[sink_edge $buffer $input_name $pins] > $::clock_edge_target}]
      if {$best eq "" || $over < [lindex $best 3]
          || ($over == [lindex $best 3] && abs($arrival - $target) < abs([lindex $best 2] - $target))} {
        set best [list $net $size $arrival $over]
      }
    }
  }
  lassign $best net size arrival
  $input disconnect
  $input connect $net
  $buffer swapMaster [[ord::get_db] findMaster $size]
  estimate_parasitics -placement

  # a sink that stays early takes one more buffer in front, kept only if it brings the sink closer
  if {$arrival < $target - 5.0} {
    set name [$buffer getName]
    set stage [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/$input_name] \
      -buffer_name ${name}_delay -net_name ${name}_delay]
    set stage [[ord::get_db_block] findInst [get_full_name $stage]]
    set kept ""
    foreach delay_size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      $stage swapMaster [[ord::get_db] findMaster $delay_size]
      foreach sink_size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $sink_size]
        estimate_parasitics -placement
        set delayed [clock_arrival [lindex $pins 0] $clock slow]
        if {abs($delayed - $target) < abs($arrival - $target) && [sink_edge $buffer $input_name $pins] <= $::clock_edge_target} {
          set arrival $delayed
          set kept [list $delay_size $sink_size]
        }
      }
    }
    if {$kept ne ""} {
      lassign $kept delay_size size
      $stage swapMaster [[ord::get_db] findMaster $delay_size]
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set size "$delay_size and $size"
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set between [$input getNet]
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $between
    }
    estimate_parasitics -placement
  }
  return [list $net $size $arrival]
}

# partitions and memories against the top's flops
# Each partition's registers should arrive with the top's own, so its clock pin is set ahead of the top's mean by the
# partition's own tree. The tracker's clock pins are set 10 ps ahead, so that it is never clocked after the flops that
# drive it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock tree: [$net getName] has no driver"
}

# clock pins of the top's own flops below a net
proc reaches_flops {net macros} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin is_clock] && [get_full_name $cell] ni $macros} {
        return $pin
      }
    }
  }
  return ""
}

# The top's flops wait for the latest partition. The loads of a branch net that lead to the top's flops are put behind
# up to three delay stages, each sized so that the flops come closest to their goal with edges within their target.
proc delay_register_tree {clock branch late} {
  global block
  set macros [lmap inst [block_macros] {string map {\\ ""} [$inst getName]}]
  set branch_net [get_nets -of_objects [get_pins $branch/Y]]
  set nets [list $branch_net]
  foreach pin [get_pins -of_objects $branch_net -filter "direction == input"] {
    if {[string match ${branch}_far* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
    }
  }
  set loads {}
  set probe ""
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match ${branch}_far* [get_full_name $cell]] || ![get_property $cell is_buffer]} {
        continue
      }
      set flop [reaches_flops [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $macros]
      if {$flop ne ""} {
        dict lappend loads [get_full_name $net] $pin
        set probe $flop
      }
    }
  }
  if {[dict size $loads] != 1} {
    error "clock tree: the top's flops of $clock hang on [dict size $loads] nets below $branch, one was expected"
  }
  set pins [lindex $loads 1]
  set goal [expr {[clock_arrival $probe $clock slow] + $late}]
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set stages {}
  while {[llength $stages] < 3} {
    set arrival [clock_arrival $probe $clock slow]
    if {$goal - $arrival <= 5.0} {
      break
    }
    set stage [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
      -buffer_name ${clock}_register_delay -net_name ${clock}_register_delay]
    set odb_stage [$block findInst [get_full_name $stage]]
    set best ""
    foreach size $sizes {
      $odb_stage swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set delayed [clock_arrival $probe $clock slow]
      if {[sink_edge $odb_stage A $pins] <= $::clock_edge_target
          && ($best eq "" || abs($delayed - $goal) < abs([lindex $best 1] - $goal))} {
        set best [list $size $delayed]
      }
    }
    if {$best eq "" || abs([lindex $best 1] - $goal) >= abs($arrival - $goal)} {
      set input [[$odb_stage findITerm A] getNet]
      set output [[$odb_stage findITerm Y] getNet]
      set moved {}
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $odb_stage} {
          lappend moved $iterm
        }
      }
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $odb_stage
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    $odb_stage swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    lappend stages "[get_full_name $stage] as [lindex $best 0]"
    set pins [get_pins [get_full_name $stage]/A]
  }
  puts [format "clock tree: %s flops delayed %.1f ps against %.1f by %s" $clock \
    [expr {[clock_arrival $probe $clock slow] - $goal + $late}] $late [join $stages ", "]]
}

# partitions first, then the top's flops moved for the one that stays late, then the partitions again and the tracker
set sink_buffers 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set groups {}
  foreach cell [get_cells -filter "is_macro == 1 || is_memory == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] && [clock_arrival $pin $name slow] ne ""} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  set partitions {}
  set memories {}
  dict for {net pins} $groups {
    # a sink shares no buffer with another, so that each can be moved on its own
    set odb_net [$block findNet $net]
    if {[llength [$odb_net getITerms]] > [llength $pins] + 1} {
      set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
        -buffer_name clk_sink_[incr sink_buffers] -net_name clk_sink_net_$sink_buffers]
      set driver [$block findInst [get_full_name $buffer]]
    } else {
      set driver [net_driver $odb_net]
    }
    if {[get_property [get_cells -of_objects [lindex $pins 0]] is_memory]} {
      lappend memories [list $driver $pins]
    } else {
      lappend partitions [list $driver $pins]
    }
  }

  set branch [lsearch -inline -glob $branches ${name}_branch*]
  foreach pass {first second} {
    set mean [register_clock_mean $name slow]
    puts [format "clock tree: %s flops of the top at %.1f ps on average at SS" $name $mean]
    set late 0.0
    foreach sink $partitions {
      lassign $sink driver pins
      set first [lindex $pins 0]
      set inside [block_tree_delay [get_property [get_cells -of_objects $first] ref_name] [get_property $first name] \
        [get_property $first slew_max_rise]]
      set target [expr {$mean - $inside}]
      lassign [tune_sink_buffer $driver $name $pins $target] chosen size arrival
      set late [expr {max($late, $arrival - $target)}]
      puts [format "clock tree: %s by %s as %s, %.1f ps against %.1f, registers at %.1f" \
        [join [lmap pin $pins {get_full_name $pin}]] [$driver getName] $size $arrival $target [expr {$arrival + $inside}]]
    }
    if {$pass eq "second" || $late <= 5.0} {
      break
    }
    delay_register_tree $name $branch $late
  }

  foreach sink $memories {
    lassign $sink driver pins
    set target [expr {$mean - 10.0}]
    lassign [tune_sink_buffer $driver $name $pins $target] chosen size arrival
    puts [format "clock tree: %s by %s as %s, %.1f ps against %.1f" \
      [join [lmap pin $pins {get_full_name $pin}]] [$driver getName] $size $arrival $target]
  }
}
detailed_placement

# scan chains by the leaves of the tree
source $flow/scan_order.tcl
order_scan_chains [expr {$clk_chains + $ring_chains}] $sync_flops

# budgets follow the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage_timing cts_built

# setup at SS, then hold at FF with both corners and both modes loaded
# The hold buffers land on the top's own nets, so the short paths from the lanes beside the hub are padded in the
# channels and the hub.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
# delay cells on the long channel wires can break the slew limit, which hold repair does not watch
repair_design -slew_margin 5
detailed_placement
check_placement -verbose
global_connect
check_supplies legal

estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
