set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/route_reports.tcl
source $flow/route_modes.tcl

read_db $::env(ECO_START_DB)
# the timing graph is built here, so that its notes on the FF library are not taken for faults of the constraints
report_worst_slack -max
set ::clock_tree_built 1
source $::env(RC_TCL)
read_spef $::env(ECO_START_SPEF)
read_modes

# released setup slack at the driver of each net that the patch reads, or of every net, in ps
if {$::env(ECO_NETS) eq "all"} {
  set names [lmap net [get_nets *] {get_full_name $net}]
} else {
  set source [open $::env(ECO_NETS)]
  set names [split [string trim [read $source]] "\n"]
  close $source
}
set table [open $::env(ECO_SLACK_OUT) w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "released layout has no net $name"
  }
  set slack ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set slack [get_property $pin slack_max]
  }
  if {$slack eq ""} {
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
      set slack [get_property $port slack_max]
    }
  }
  if {$slack eq "" && $::env(ECO_NETS) eq "all"} {
    continue
  }
  if {$slack eq ""} {
    error "net $name has no driver to time"
  }
  puts $table "$name\t$slack"
}
close $table
puts "eco: released slack of [llength $names] nets"
