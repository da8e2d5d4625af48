set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/metal_eco_connect.tcl

read_db $::env(ECO_START_DB)
set touched [apply_edits $::env(ECO_EDITS)]
set list [open $results/touched_nets.txt w]
puts $list [join $touched "\n"]
close $list
puts "eco: [llength $touched] touched nets"

write_def $results/7_1_edit.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/7_1_edit.v
