set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
source $flow/checks.tcl

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
report_worst_slack -max

# the view is timed without the port drivers, which the level above supplies and would otherwise count twice
set source [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set view_sdc $views/${design}_$corner.sdc
set sink [open $view_sdc w]
puts $sink [join $lines "\n"]
close $sink
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_constraints $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL_FILE)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "views: $design $corner written"
