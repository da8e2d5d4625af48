set flow $::env(FLOW_DIR)
source $flow/read_libraries.tcl
source $flow/checks.tcl

read_def $::env(DEF_FILE)
read_ideal_constraints $::env(SDC_FILE)
check_constraints
