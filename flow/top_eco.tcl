set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/route_reports.tcl
source $flow/route_modes.tcl

read_db $results/5_3_eco.odb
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

# lane clock pins on the routed wires
# The four lanes are copies of one partition, so their clock pins should arrive together. The tree sets them on the
# placement estimate, which cannot see that the band of hub logic above the codec leaves no tracks for a clock wire
# that crosses it. The router took the feed of lane 3 60 um round that band, and its pin came 14 ps after the other
# lanes'. The tree leaves the lanes up to 5 ps apart, as fine as its buffer sizes go, so a lane pin further than that
# from the lanes' median at SS takes the size of its sink buffer that brings it nearest on the extracted wires, with
# the edges at the buffer and at the pin kept 10 ps inside the slew limit.
set block [ord::get_db_block]
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set edge_limit 60.0
set lanes [find_macros_of sgc_lane]
set resized {}
global_route -start_incremental
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set pins {}
  foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [clock_arrival $pin $name slow] ne ""} {
        lappend pins $pin
      }
    }
  }
  set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin $name slow}]]
  set count [llength $arrivals]
  set median [expr {([lindex $arrivals [expr {($count - 1) / 2}]] + [lindex $arrivals [expr {$count / 2}]]) / 2.0}]
  foreach pin $pins {
    set arrival [clock_arrival $pin $name slow]
    if {abs($arrival - $median) <= 5.0} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set buffer [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set held [[$buffer getMaster] getName]
    set best [list $held $arrival]
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set time [clock_arrival $pin $name slow]
      set edge [expr {max([get_property [get_pins [$buffer getName]/A] slew_max], [get_property $pin slew_max])}]
      if {$edge <= $edge_limit && abs($time - $median) < abs([lindex $best 1] - $median)} {
        set best [list $size $time]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $held} {
      lappend resized [$buffer getName]
    }
    puts [format "eco: %s at %.1f ps against the lanes' %.1f, %s as %s, %.1f ps" [get_full_name $pin] $arrival $median \
      [$buffer getName] [lindex $best 0] [lindex $best 1]]
  }
}
# hold behind the input ports
# Sign-off times an input's budget from a register of its clock that it picks at each corner, on wires that it
# extracts itself. The end of ring_rst_n at the hub's ring reset synchronizer read 8.1 ps of hold at FF in shift
# here and -0.3 ps at sign-off: its reference register came 9.9 ps later and the capture clock 18.2 ps later, on
# other branches of the ring clock's trunk. The top's own register ends behind an input port therefore keep 14 ps
# of hold, each delay cell kept only if it raises the end's hold and leaves it 4 ps of setup.
set port_hold 14.0
set port_cells {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set port_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin slack_min] >= $port_hold
      || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay min]
  if {[llength $paths] == 0} {
    continue
  }
  set start [get_property [get_property [lindex $paths 0] startpoint] full_name]
  if {[llength [get_ports -quiet $start]] > 0} {
    lappend port_ends [get_full_name $pin]
  }
}
set padded 0
foreach name $port_ends {
  set hold [get_property [get_pins $name] slack_min]
  if {$hold >= $port_hold} {
    continue
  }
  set cells {}
  foreach cell $port_cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $name -buffer_name port_hold_[incr padded] \
      -net_name port_hold_net_$padded]
    set pin [get_pins $name]
    if {[get_property $pin slack_min] > $hold && [get_property $pin slack_max] >= 4.0} {
      set hold [get_property $pin slack_min]
      lappend cells $cell
    } else {
      set inst [sta::sta_to_db_inst $buffer]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    if {$hold >= $port_hold} {
      break
    }
  }
  if {[llength $cells] > 0} {
    lappend resized $name
  }
  puts [format "eco: %s behind a port, hold %.1f ps with %s" $name $hold [expr {[llength $cells] ? $cells : "nothing"}]]
}

detailed_placement
global_route -end_incremental
if {[llength $resized] > 0} {
  detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  read_modes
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
