set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/route_reports.tcl
source $flow/route_modes.tcl

read_db $results/5_1_grt.odb
# the timing graph is built here, so that its notes on the FF library are not taken for faults of the constraints
report_worst_slack -max
source $flow/supplies.tcl
set ::clock_tree_built 1
read_modes
source $flow/settings_$design.tcl
keep_spares
source $::env(RC_TCL)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# wires
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -droute_end_iter 64 -verbose 1
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_modes
report_stage_timing route_first

# one round of repair on extracted wires, since the estimates differ most on the short hold paths
global_route -start_incremental

# hold cells that the routes left with surplus
# Hold cells go in at the tree and at global routing on estimated wires, and on extracted wires many of their ends
# have far more hold slack than the cells give. A cell whose delay fits inside the worst hold path through it, in
# both modes and at both corners, with the 4 ps that the ECO keeps, is taken out again, the roomiest first. The cells
# that stay then take the lightest delay cell that keeps those 4 ps.
proc hold_through {name} {
  set slack 1e9
  set room 1e9
  foreach {mode scene} {func slow func fast shift shift_slow shift_fast shift_fast} {
    set_mode $mode
    foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -scene $scene -group_path_count 1] {
      set arrivals {}
      foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      set slack [expr {min($slack, [get_property $path slack])}]
      set room [expr {min($room, [get_property $path slack] - $delay)}]
    }
  }
  set_mode func
  list $slack $room
}

set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match hold* $name] && [$inst findITerm A] ne "NULL"} {
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack ne "INF" && $slack > 6.0} {
      lappend hold_cells [list $name $slack]
    }
  }
}
set taken 0
set saved 0.0
set kept {}
foreach pair [lsort -real -decreasing -index 1 $hold_cells] {
  set name [lindex $pair 0]
  if {[lindex [hold_through $name] 1] < 4.0} {
    lappend kept $name
    continue
  }
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set saved [expr {$saved + [$master getWidth] * [$master getHeight] / 1e6}]
  incr taken
  remove_buffers [get_cells $name]
}

set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set lighter 0
foreach name $kept {
  set inst [[ord::get_db_block] findInst $name]
  set position [lsearch $delay_cells [[$inst getMaster] getName]]
  if {$position < 0} {
    continue
  }
  foreach cell [lrange $delay_cells [expr {$position + 1}] end] {
    set held [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {[lindex [hold_through $name] 0] < 4.0} {
      $inst swapMaster $held
      break
    }
    set saved [expr {$saved + ([$held getWidth] - [[$inst getMaster] getWidth]) * [$held getHeight] / 1e6}]
    incr lighter
  }
}
puts [format "route: %d hold cells taken out, %d made lighter, %.1f um2" $taken $lighter $saved]

repair_timing -setup -setup_margin 10 -repair_tns 100
# hold to 0 without padding, as at the tree
repair_timing -hold -hold_margin -0.01
# delay cells on long wires can break the slew limit, which hold repair does not watch
repair_design -slew_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -droute_end_iter 64 -verbose 1
check_placement -verbose
global_connect
check_supplies legal

set markers [route_markers $results/route_drc.rpt]
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "route: $markers router markers, $antennas antenna violations"

write_db $results/5_2_route.odb
write_def $results/5_2_route.def

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_modes
report_stage_timing route
report_clock_tree route
