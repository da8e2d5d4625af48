source [file join [file dirname [info script]] session.tcl]

# netlist, parasitics and constraints, as a chip flow reads them
read_libraries
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
read_strict "parasitics" [list read_spef $::env(HANDOFF_SPEF)]
read_strict "constraints" [list read_sdc $::env(HANDOFF_SDC)]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $::env(HANDOFF_REPORT) w]
puts $report "constraints $::env(HANDOFF_SDC)"
puts $report "netlist $::env(HANDOFF_NETLISTS)"
puts $report "parasitics $::env(HANDOFF_SPEF)"
set faults {}

# every driver with a load annotated, since a driver whose net has no load has no parasitics to give
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of unannotated drivers in the annotation report"
}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  # an output left without a net has no load either
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] == 0 || $net eq "NULL"} {
    incr unloaded
  } elseif {[llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  } else {
    lappend faults "$name drives loads without parasitics"
  }
}
if {$unloaded + [llength $faults] != $unannotated} {
  error "the annotation report lists [expr {$unloaded + [llength $faults]}] of its $unannotated unannotated drivers"
}
if {$partial > 0} {
  lappend faults "$partial drivers partially annotated"
}
puts $report "parasitics: [expr {$unannotated - $unloaded}] drivers with loads unannotated,\
  $partial partially, $unloaded without loads"

# nothing left unconstrained, unclocked or looped
sta::redirect_string_begin
check_setup -verbose
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  puts $report $setup
  lappend faults "check_setup: [lindex [split $setup "\n"] 0]"
}

# worst slack of the mode at this corner, against sign-off's on the same layout
package require json
set source [open $::env(HANDOFF_SIGNOFF)]
set figures [dict get [json::json2dict [read $source]] figures]
close $source
foreach {check delay} {setup max hold min} {
  set key ${check}_slack_$::env(HANDOFF_SIGNOFF_KEY)_ns
  set slack [worst_slack -$delay]
  if {![dict exists $figures $key]} {
    puts $report [format "worst %s slack %.3f ps, sign-off gives none" $check $slack]
    lappend faults "no $key in $::env(HANDOFF_SIGNOFF)"
    continue
  }
  set signoff [expr {[dict get $figures $key] * 1000.0}]
  puts $report [format "worst %s slack %.3f ps, sign-off %.3f ps" $check $slack $signoff]
  if {abs($slack - $signoff) > $::env(HANDOFF_SIGNOFF_TOLERANCE)} {
    lappend faults [format "worst %s slack %.3f ps, %.3f ps from sign-off's %.3f ps" $check $slack \
      [expr {$slack - $signoff}] $signoff]
  }
}

# every port's slack as in the session that measured the budgets on the layout
set expected {}
set source [open $::env(HANDOFF_EXPECTED)]
foreach line [lrange [split [string trim [read $source]] "\n"] 1 end] {
  dict set expected [lindex [split $line "\t"] 0] [lrange [split $line "\t"] 2 3]
}
close $source
set compared 0
set largest 0.0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $expected $name]} {
    lappend faults "port $name is not in the layout's table"
    continue
  }
  foreach want [dict get $expected $name] have [list [figure $port slack_max] [figure $port slack_min]] {
    if {($want eq "-") != ($have eq "-")} {
      lappend faults "port $name has slack $have, and $want on the layout"
    } elseif {$want ne "-"} {
      set largest [expr {max($largest, abs($have - $want))}]
      incr compared
    }
  }
}
# the numbers carry three decimals, and the timer differs by up to 0.01 ps on a few ports between the two readings
if {$largest > 0.05} {
  lappend faults [format "port slacks differ from the layout's by up to %.3f ps" $largest]
}
puts $report [format "ports: %d slacks as on the layout within %.3f ps" $compared $largest]

# the port constraints alone, for timing the block's own timing view under one instance
if {[info exists ::env(HANDOFF_PORTS_SDC)]} {
  set written $::env(HANDOFF_PORTS_SDC).all
  write_sdc -no_timestamp $written
  set source [open $written]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set sink [open $::env(HANDOFF_PORTS_SDC) w]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate|set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis|set_false_path|set_units)\M} $line]
        && ![regexp {get_pins|get_cells|get_nets|get_lib_cells|all_registers} $line]} {
      puts $sink $line
    }
  }
  close $sink
}

foreach fault $faults {
  puts $report "fault: $fault"
}
close $report
write_port_slacks $::env(HANDOFF_SLACKS)
if {[llength $faults] > 0} {
  error "$::env(HANDOFF_SDC): [llength $faults] faults, the first: [lindex $faults 0]"
}
puts "read: $::env(HANDOFF_SDC) reads clean"
