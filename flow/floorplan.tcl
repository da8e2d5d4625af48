set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/read_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/settings_$design.tcl

read_verilog $::env(NETLIST)
link_design $design

# outline and rows
set core_east [expr {$die_width - $core_margin}]
set core_north [expr {$die_height - $core_margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_east $core_north]
source $::env(TRACKS_TCL)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# macros, their keep-outs and pins
source $flow/macros_$design.tcl
foreach macro [block_macros] {
  set box [$macro getBBox]
  set halo_x [ord::microns_to_dbu $macro_halo_x]
  set halo_y [ord::microns_to_dbu $macro_halo_y]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
source $flow/pins_$design.tcl

# taps, scan flops and the grid
source $flow/taps.tcl
source $flow/scan_swap.tcl
source $flow/pdn_$::env(GRID).tcl

# constraints are read once the flops are swapped, since exceptions on a flop do not follow it to its twin
read_ideal_constraints $::env(SDC_FILE)
check_macros {R0 MY}
check_supplies floorplan
write_def $results/1_floorplan.def
