set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/route_modes.tcl

read_db $::env(ECO_DB)
# the timing graph is built here, so that its notes on the FF library are not taken for faults of the constraints
report_worst_slack -max
set ::clock_tree_built 1
source $::env(RC_TCL)
read_spef $::env(ECO_SPEF)
read_modes

# setup at SS and hold at FF of both modes, each scene's worst path with its ends. A negative slack in shift fails
# only 1 ps or more below the released layout's own in the same session: there this session reads hold at FF on the
# ports otherwise than sign-off does, and the released codec reads -24.3 ps at in_data[7] while it passes sign-off,
# and -24.6 ps after a patch that no path to that register passes.
proc path_ends {file} {
  set source [open $file]
  set text [read $source]
  close $source
  set start ""
  set end ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  return "$start to $end"
}

set released {}
if {[info exists ::env(ECO_BASELINE)]} {
  set source [open $::env(ECO_BASELINE)]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^final \S+ at (\S+): (\S+) ps} $line -> scene slack]} {
      dict set released $scene $slack
    }
    if {[regexp {^final slew and capacitance at slow: (\d+)} $line -> count]} {
      dict set released limits $count
    }
  }
  close $source
}

set stem $::env(ECO_STEM)
set report [open $stem.rpt w]
set failed {}
foreach {check delay scene} {setup max slow setup max shift_slow hold min fast hold min shift_fast} {
  set slack [worst_slack -$delay -scene $scene]
  set paths ${stem}_$scene.rpt
  report_checks -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $paths
  set line [format "final %s at %s: %.1f ps, %s" $check $scene $slack [path_ends $paths]]
  puts "eco: $line"
  puts $report $line
  set floor 0
  if {[string match shift* $scene] && [dict exists $released $scene]} {
    set floor [expr {min(0, [dict get $released $scene] - 1.0)}]
  }
  if {$slack < $floor} {
    lappend failed $line
  }
}
# slew and capacitance against the kit's and the constraints' limits at SS, which a patch's long wires from x1
# spares can break; none may be added to the released layout's own
set limits ${stem}_limits.rpt
report_check_types -max_slew -max_capacitance -violators -scenes slow > $limits
set source [open $limits]
set violations [regexp -all -line {VIOLATED} [read $source]]
close $source
set line [format "final slew and capacitance at slow: %d violations" $violations]
puts "eco: $line"
puts $report $line
if {[dict exists $released limits] && $violations > [dict get $released limits]} {
  lappend failed $line
}
close $report
foreach {delay scenes} {max {slow shift_slow} min {fast shift_fast}} {
  report_checks -path_delay $delay -scenes $scenes -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $stem.rpt
}

if {$::env(ECO_JUDGE) && [llength $failed] > 0} {
  error "eco: negative final slack at core period $::env(CORE_PERIOD) ps: [join $failed {; }]"
}
