set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/route_reports.tcl
source $flow/route_modes.tcl

read_db $results/4_cts.odb
# the timing graph is built here, so that its notes on the FF library are not taken for faults of the constraints
report_worst_slack -max
source $flow/supplies.tcl
set ::clock_tree_built 1
read_modes
source $flow/settings_$design.tcl
keep_spares
source $::env(RC_TCL)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# routes and congestion
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
read_modes
report_stage_timing global_route_first

# repair on the routes, then the routes of what moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
# hold to 0 without padding, as at the tree
repair_timing -hold -hold_margin -0.01
# delay cells on long wires can break the slew limit, which hold repair does not watch
repair_design -slew_margin 5

# area recovery
# Setup repair sizes up cells on paths that already meet, and many cells drive more than their loads need. A cell
# with twice the floor of setup slack takes the smallest twin of its function and threshold that keeps the floor, the
# worst setup and hold slack, and 10% of every slew and load limit. The floor of 30 ps covers what detailed routing
# and its repair may take back.
set setup_floor 30.0
set setup_worst [worst_slack -max]
set hold_worst [expr {min([worst_slack -min], 0.0)}]
set slew_floor [expr {min([sta::max_slew_check_slack_limit], 0.1)}]
set load_floor [expr {min([sta::max_capacitance_check_slack_limit], 0.1)}]
set recovered 0.0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match *hold* $name]} {
    continue
  }
  if {![regexp {^(.*?)x([0-9]+p?[0-9]*f?)(_ASAP7_75t_.*)$} [$master getName] -> stem drive suffix]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set pin [get_pins [string map {\\ ""} $name]/Y]
  if {[get_property $pin slack_max] < 2 * $setup_floor} {
    continue
  }
  set twins {}
  foreach lib_cell [get_lib_cells -quiet */${stem}x*${suffix}] {
    set twin [[ord::get_db] findMaster [get_name $lib_cell]]
    if {$twin ne "NULL" && ![get_property $lib_cell dont_use]
        && [regexp "^${stem}x\[0-9\]+p?\[0-9\]*f?$suffix\$" [$twin getName]]
        && [$twin getWidth] < [$master getWidth]} {
      lappend twins [list $twin [$twin getWidth]]
    }
  }
  foreach pair [lsort -integer -decreasing -index 1 $twins] {
    set twin [lindex $pair 0]
    set held [$inst getMaster]
    if {![$inst swapMaster $twin]} {
      break
    }
    if {[get_property $pin slack_max] < $setup_floor || [worst_slack -max] < min($setup_floor, $setup_worst)
        || [worst_slack -min] < $hold_worst || [sta::max_slew_check_slack_limit] < $slew_floor
        || [sta::max_capacitance_check_slack_limit] < $load_floor} {
      $inst swapMaster $held
      break
    }
    set recovered [expr {$recovered + ([$held getWidth] - [$twin getWidth]) * [$held getHeight] / 1e6}]
    incr resized
  }
}
puts [format "area recovery: %d cells smaller, %.1f um2" $resized $recovered]
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies legal

estimate_parasitics -global_routing
read_modes
report_stage_timing global_route
report_clock_tree global_route

write_db $results/5_1_grt.odb
