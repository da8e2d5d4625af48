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
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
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
