source [file join [file dirname [info script]] load_design.tcl]

# read flat, the top's reset bounds reach through each partition to its own synchronizers, where the block's budget is
# the top's bound and the partition's together: 400 + 250 ps for rst_n and 500 + 500 ps for ring_rst_n
if {$::env(CHECK_DEF) eq "" && $::env(CHECK_MODE) eq "func"} {
  set inner {}
  foreach pin [get_pins -hierarchical *meta*/D] {
    if {[string match {u_codec/*} [get_full_name $pin]] || [string match {u_lane*} [get_full_name $pin]]} {
      lappend inner $pin
    }
  }
  if {[llength $inner] == 0} {
    error "no partition synchronizer found for the flat reset bounds"
  }
  set_max_delay 650 -ignore_clock_latency -from [get_ports rst_n] -to $inner
  set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $inner
}

# the partitions' memories have typical views only and take the larger derate, as in the partitions' own constraints,
# which the flat session does not read
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

if {$::env(CHECK_CORNER) eq "slow"} {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}

# a pin belongs to the partition instance that its path starts with, or else to the top
proc owner {pin} {
  set name [get_full_name $pin]
  set parts [split $name /]
  if {[llength $parts] > 2} {
    return [lindex $parts 0]
  }
  return top
}

set report $::env(CHECK_REPORT)
set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
if {[llength $ends] == 0} {
  error "no timed path"
}

# paths whose start and end lie in different partitions, or between a partition and the top
set crossing {}
set failing 0
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack < 0} {
    incr failing
  }
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  if {[owner $from] ne [owner $to]} {
    lappend crossing [list $slack $from $to]
  }
}
set crossing [lsort -real -index 0 $crossing]

set handle [open $report w]
puts $handle [format "flat timing %s %s, %s: worst slack %.1f ps, total %.1f ps, %d of %d endpoints failing" \
  $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $worst $total $failing [llength $ends]]
puts $handle "\nworst paths across partition boundaries"
foreach path [lrange $crossing 0 19] {
  lassign $path slack from to
  puts $handle [format "  %8.1f  %s -> %s (%s to %s)" $slack [get_full_name $from] [get_full_name $to] [owner $from] \
    [owner $to]]
}
close $handle

# full paths: the worst overall and the worst across a boundary
report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
if {[llength $crossing] > 0} {
  lassign [lindex $crossing 0] slack from to
  report_checks -path_delay $delay -from $from -to $to -fields {slew cap fanout} -digits 1 >> $report
}

set summary [format "flat timing %s %s, %s: worst slack %.1f ps, total %.1f ps, %d failing endpoints, worst across a boundary %s" \
  $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $worst $total $failing \
  [expr {[llength $crossing] ? [format "%.1f ps" [lindex $crossing 0 0]] : "none"}]]
puts $summary
if {$worst < 0} {
  error $summary
}
