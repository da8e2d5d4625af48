set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set stage $::env(CLASS_STAGE)
set out $::env(CLASS_OUT)
source $flow/route_libraries.tcl
source $flow/query.tcl
source $flow/route_modes.tcl

# the stage's database and its parasitics as that stage sees them
switch $stage {
  cts {
    read_db $results/4_cts.odb
    set parasitics placement
  }
  grt {
    read_db $results/5_1_grt.odb
    set parasitics global_routing
  }
  final {
    read_db $results/6_final.odb
    set parasitics spef
  }
  default {
    error "path classes: no stage $stage"
  }
}
# the timing graph is built before the constraints are read, so that its notes on the FF library are not taken
# for faults of the constraints
report_worst_slack -max
set ::clock_tree_built 1
source $::env(RC_TCL)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    source $flow/settings_$design.tcl
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    global_route
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $results/6_final.spef
  }
}
read_modes

# every setup end that misses in func at SS, one path each, with the masters along it
proc master_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  return [get_property $cell ref_name]
}

# the session's first corner is SS, and the func mode's scene at it keeps the corner's name
set scene slow
if {$scene ni [lmap item [sta::scenes] {$item name}]} {
  error "path classes: no scene $scene among [lmap item [sta::scenes] {$item name}]"
}
set worst [worst_slack -max -scene $scene]

set handle [open $out w]
puts $handle "slack\tstartpoint\tstart_master\tendpoint\tend_master\tclocks\tpath"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 \
  -sort_by_slack -scenes $scene]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set masters {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_ports -quiet [get_full_name $pin]] eq ""} {
      lappend masters "[get_full_name $cell]:[get_property $cell ref_name]"
    }
  }
  puts $handle [join [list [format %.1f [get_property $path slack]] [get_full_name $start] [master_of $start] \
    [get_full_name $end] [master_of $end] "[get_name [get_property $path startpoint_clock]]/[get_name [get_property $path endpoint_clock]]" \
    [join [lsort -unique $masters] " "]] "\t"]
}
close $handle
if {$worst < 0 && [llength $paths] == 0} {
  error "path classes: worst slack $worst ps, yet no failing path was found"
}
puts "path classes $design $stage: [llength $paths] ends miss setup in func at SS"
