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

proc path_line {path} {
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  return [format "  %8.1f  %s -> %s (%s to %s)" [get_property $path slack] [get_full_name $from] [get_full_name $to] \
    [owner $from] [owner $to]]
}

# one path in full, with its clock paths and the wire delay at each load pin
proc report_path {path pins delay report} {
  report_checks -from [get_property $path startpoint] -through $pins -to [get_property $path endpoint] \
    -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins fanout net} -digits 1 >> $report
}

proc by_slack {paths} {
  set keyed {}
  foreach path $paths {
    lappend keyed [list [get_property $path slack] $path]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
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

# partition instances; the timer gives each further copy of a partition a master of its own, named after the instance
set partitions {}
foreach block $::env(CHECK_BLOCKS) {
  foreach cell [get_cells -filter "ref_name =~ ${block}*" *] {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 5} {
  error "expected the codec and four lanes, found: $partitions"
}

# data pins of each partition by direction, since the clock pins carry no data path
set clock_pins {clk ring_clk}
foreach partition $partitions {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $partition/*] {
      if {[lindex [split [get_full_name $pin] /] end] ni $clock_pins} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "no $direction pins on $partition"
    }
    set boundary_pins($partition,$direction) $pins
  }
}

# wire and drivers of the boundary nets: every net through a partition's data pins, whose extracted network runs from
# the driver on one level to the loads on the other. load_design.tcl has already stopped on a loaded net without
# parasitics, and this counts again those through partition pins.
set bare_drivers [lmap pin $unannotated {string map {\\ ""} [get_full_name $pin]}]
set bare_boundary 0
set boundary_total 0
foreach partition $partitions {
  set wire 0.0
  set count 0
  foreach direction {input output} {
    foreach pin $boundary_pins($partition,$direction) {
      utl::redirectStringBegin
      report_net -digits 3 [get_full_name $pin]
      set text [utl::redirectStringEnd]
      if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]
          || ![regexp {Driver pins\n((?: [^\n]+\n)+)} $text -> drivers]} {
        error "no wire capacitance or driver for [get_full_name $pin]"
      }
      foreach line [split [string trim $drivers] \n] {
        if {[string map {\\ ""} [lindex [split [string trim $line]] 0]] in $bare_drivers} {
          incr bare_boundary
        }
      }
      set wire [expr {$wire + $cap}]
      incr count
    }
  }
  set boundary_wire($partition) [expr {$wire / $count}]
  set boundary_count($partition) $count
  incr boundary_total $count
}
set lanes [lsearch -all -inline $partitions u_lane*]
set nearest [lindex [lsort -real -index 1 [lmap lane $lanes {list $lane $boundary_wire($lane)}]] 0 0]

set handle [open $report w]
puts $handle [format "flat timing %s %s, %s: worst slack %.1f ps, total %.1f ps, %d of %d endpoints failing" \
  $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $worst $total $failing [llength $ends]]

puts $handle "\nparasitic annotation"
foreach {path spef} $::env(CHECK_SPEFS) {
  puts $handle "  read $spef[expr {$path eq "." ? "" : " at $path"}]"
}
puts $handle "  drivers without parasitics: $unannotated_count, [llength $bare_loaded] of them with a load"
puts $handle "  drivers with parasitics in part: $partial_count"
puts $handle "  nets through partition data pins: $boundary_total, $bare_boundary of them without parasitics"
foreach partition $partitions {
  puts $handle [format "  %-8s  %4d nets through its data pins, mean wire %.2f fF" $partition \
    $boundary_count($partition) $boundary_wire($partition)]
}
puts $handle "  nearest lane (least wire on its boundary nets): $nearest"

puts $handle "\nworst paths across partition boundaries"
foreach path [lrange $crossing 0 19] {
  lassign $path slack from to
  puts $handle [format "  %8.1f  %s -> %s (%s to %s)" $slack [get_full_name $from] [get_full_name $to] [owner $from] \
    [owner $to]]
}

# each partition's boundary, in and out
puts $handle "\nworst $check slack through each partition's data pins"
puts $handle [format "  %-9s  %-9s  %9s  %8s" partition direction "slack ps" failing]
set worst_paths {}
foreach partition $partitions {
  foreach direction {input output} {
    set paths [by_slack [find_timing_paths -through $boundary_pins($partition,$direction) -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]]
    if {[llength $paths] == 0} {
      error "no timed path through the $direction pins of $partition"
    }
    set boundary_failing 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr boundary_failing
      }
    }
    set boundary_paths($partition,$direction) $paths
    puts $handle [format "  %-9s  %-9s  %9.1f  %8d" $partition [expr {$direction eq "input" ? "in" : "out"}] \
      [get_property [lindex $paths 0] slack] $boundary_failing]
  }
}
close $handle

# full paths: the worst of each path group, then the two worst through each partition's data pins in each direction
set handle [open $report a]
puts $handle "\nworst paths overall\n"
close $handle
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {slew cap input_pins fanout net} \
  -digits 1 >> $report
foreach partition $partitions {
  foreach direction {input output} {
    set handle [open $report a]
    puts $handle "\nworst paths [expr {$direction eq "input" ? "into" : "out of"}] $partition\n"
    foreach path [lrange $boundary_paths($partition,$direction) 0 9] {
      puts $handle [path_line $path]
    }
    puts $handle ""
    close $handle
    foreach path [lrange $boundary_paths($partition,$direction) 0 1] {
      report_path $path $boundary_pins($partition,$direction) $delay $report
    }
  }
}

# hold of the nearest lane's boundary paths
if {$check eq "hold"} {
  foreach direction {input output} {
    set handle [open $report a]
    puts $handle "\nboundary hold paths [expr {$direction eq "input" ? "into" : "out of"}] the nearest lane, $nearest\n"
    foreach path [lrange $boundary_paths($nearest,$direction) 0 29] {
      puts $handle [path_line $path]
    }
    puts $handle ""
    close $handle
    foreach path [lrange $boundary_paths($nearest,$direction) 0 4] {
      report_path $path $boundary_pins($nearest,$direction) min $report
    }
  }
}

set summary [format "flat timing %s %s, %s: worst slack %.1f ps, total %.1f ps, %d failing endpoints, worst across a boundary %s" \
  $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $worst $total $failing \
  [expr {[llength $crossing] ? [format "%.1f ps" [lindex $crossing 0 0]] : "none"}]]
puts $summary
if {$worst < 0} {
  error $summary
}
