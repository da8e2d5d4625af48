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
# with twice the floor of setup slack takes the smallest twin of its function that keeps the floor, the worst setup
# and hold slack, and 10% of every slew and load limit. The floor of 20 ps covers what detailed routing and its
# repair may take back, since at 909 ps the partitions' worst setup gained 4 to 6 ps from global to detailed route.
# At each smaller size the cell's own threshold is tried first and the faster ones after it, because at 909 ps a
# floor of 30 ps and the cell's own threshold alone left the lane 6 um2 over its utilization band, and the SLVT share
# stays far below its limit.
set setup_floor 20.0
set thresholds {R L SL}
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
  set own [lsearch $thresholds [regsub {^_ASAP7_75t_} $suffix ""]]
  set twins {}
  foreach threshold [lrange $thresholds $own end] {
    foreach lib_cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$threshold] {
      set twin [[ord::get_db] findMaster [get_name $lib_cell]]
      if {$twin ne "NULL" && ![get_property $lib_cell dont_use]
          && [regexp "^${stem}x\[0-9\]+p?\[0-9\]*f?_ASAP7_75t_$threshold\$" [$twin getName]]
          && [$twin getWidth] < [$master getWidth]} {
        lappend twins [list $twin [$twin getWidth] [lsearch $thresholds $threshold]]
      }
    }
  }
  # widest first, and within a width the slowest threshold first. a width that no threshold can take ends the search,
  # since the smaller ones are slower still
  set twins [lsort -integer -increasing -index 2 $twins]
  foreach width [lsort -integer -decreasing -unique [lmap entry $twins {lindex $entry 1}]] {
    set taken 0
    foreach entry $twins {
      lassign $entry twin twin_width
      if {$twin_width != $width} {
        continue
      }
      set held [$inst getMaster]
      if {![$inst swapMaster $twin]} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_floor || [worst_slack -max] < min($setup_floor, $setup_worst)
          || [worst_slack -min] < $hold_worst || [sta::max_slew_check_slack_limit] < $slew_floor
          || [sta::max_capacitance_check_slack_limit] < $load_floor} {
        $inst swapMaster $held
        continue
      }
      set recovered [expr {$recovered + ([$held getWidth] - [$twin getWidth]) * [$held getHeight] / 1e6}]
      incr resized
      set taken 1
      break
    }
    if {!$taken} {
      break
    }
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
