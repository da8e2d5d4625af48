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
repair_timing -hold -hold_margin 10
# delay cells on long wires can break the slew limit, which hold repair does not watch
repair_design -slew_margin 5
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
