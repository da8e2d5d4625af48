set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/read_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl

read_def $results/1_floorplan.def
source $flow/supplies.tcl
read_ideal_constraints $::env(SDC_FILE)
# settings after the constraints, whose own variables share the global scope
source $flow/settings_$design.tcl
source $::env(RC_TCL)
# the kit prices clock wires at about 51 ohm/um, and the tree will run on M5 at 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# first placement, then chains by location
global_placement -density $place_density -timing_driven -routability_driven
source $flow/scan_stitch.tcl
# the constraints except the scan ports' setup in func only where the chains exist, so they are read again now
read_ideal_constraints $::env(SDC_FILE)

# scan enable tree, slew and load repair, then legal rows so that keep-outs and rails can be checked
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

check_placement -verbose
check_macros {R0 MY}
check_supplies legal
check_constraints
write_def $results/2_global_place.def
