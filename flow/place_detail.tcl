set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/read_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl

read_def $results/2_spares.def
source $flow/supplies.tcl
read_ideal_constraints $::env(SDC_FILE)
# settings after the constraints, whose own variables share the global scope
source $flow/settings_$design.tcl
keep_spares
source $::env(RC_TCL)
# the kit prices clock wires at about 51 ohm/um, and the tree will run on M5 at 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# setup repair on the placed netlist, then legal rows
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
check_macros {R0 MY}
check_supplies legal
check_constraints
write_def $results/3_place.def

estimate_parasitics -placement
source $flow/report_placed.tcl
