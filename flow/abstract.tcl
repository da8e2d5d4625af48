set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
source $flow/read_libraries.tcl
source $flow/checks.tcl

read_def $results/3_place.def

# the view is written without the port drivers, which the top supplies itself and would otherwise count twice
set source [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set view_sdc $results/abstract_$corner.sdc
set sink [open $view_sdc w]
puts $sink [join $lines "\n"]
close $sink
read_constraints $view_sdc

source $::env(RC_TCL)
# the kit prices clock wires at about 51 ohm/um, and the tree will run on M5 at 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
