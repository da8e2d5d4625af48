set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/route_reports.tcl
source $flow/route_modes.tcl

read_def $results/7_2_route.def
set block [ord::get_db_block]

# spare gates and ties stay out of repair, as in the back end; the flops stay free for the tree builder
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_SPARE_PREFIX)* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
# the timing graph is built here, so that its notes on the FF library are not taken for faults of the constraints
report_worst_slack -max
source $flow/supplies.tcl
set ::clock_tree_built 1
read_modes
source $flow/settings_$design.tcl
source $::env(RC_TCL)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# fill
# The released layout is filled already and no cell moved, so fill finds no gap. A cell that it adds would change
# the base layers, and ends the stage.
set cells [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set added [expr {[llength [$block getInsts]] - $cells}]
puts "fill: $added cells added"
if {$added != 0} {
  error "fill added $added cells, which a metal-only change cannot take"
}
global_connect
check_placement -verbose
check_supplies legal

# antennas and router markers of the new wires
set markers [route_markers $results/eco_route_drc.rpt]
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "route: $markers router markers, $antennas antenna violations"

# final database, layout and netlist
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_modes

report_stage_timing final
report_clock_tree final
