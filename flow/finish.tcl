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

# fill
# plain fillers only, since decap cells put in after routing can break spacing to the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies legal

# final database, layout, netlist and parasitics
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_modes

report_stage_timing final
report_clock_tree final
