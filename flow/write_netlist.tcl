source $::env(FLOW_DIR)/read_libraries.tcl

read_def $::env(DEF_FILE)
# taps carry no function, so they stay out of the netlist that is proved
write_verilog -remove_cells $::env(TAP_CELL) $::env(NETLIST_OUT)
