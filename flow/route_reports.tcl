# standard cells without fillers and taps
proc design_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double($area) / $micron / $micron}
}

# cells that hold repair added, which the router names hold and the requirements keep under 10% of the cell area
proc hold_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double($area) / $micron / $micron}
}

proc report_stage_timing {stage} {
  set report $::results/${stage}_timing.rpt
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "%s timing: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $setup $tns $hold $hold_tns]
  set cells [design_cell_area]
  set hold_cells [hold_cell_area]
  puts [format "%s area: cells %.1f um2, hold cells %.1f um2 (%.1f%%)" $stage $cells $hold_cells [expr {100.0 * $hold_cells / $cells}]]
}

# insertion, skew and the memories' clock arrival against the flops, at each corner
proc report_clock_tree {stage} {
  set macros [lmap inst [block_macros] {string map {\\ ""} [$inst getName]}]
  set report $::results/${stage}_clock.rpt
  set handle [open $report w]
  foreach scene {slow fast} {
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      set arrivals {}
      set memories {}
      set named {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set time [clock_arrival $pin $name $scene]
        if {$time eq ""} {
          continue
        }
        if {[get_full_name [get_cells -of_objects $pin]] in $macros} {
          lappend memories [list [get_full_name $pin] $time]
        } else {
          lappend arrivals $time
          lappend named [list [get_full_name $pin] $time]
        }
      }
      if {[llength $arrivals] == 0} {
        error "clock report: no register of $name is reached at $scene"
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set line [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
        $stage $name [llength $arrivals] $low $high $mean [expr {$high - $low}]]
      puts $line
      puts $handle $line
      set ranked [lsort -real -index 1 $named]
      foreach pair [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        puts $handle [format "  %s %.1f ps" {*}$pair]
      }
      foreach memory $memories {
        lassign $memory pin time
        puts $handle [format "  %s %.1f ps, %.1f from the mean" $pin $time [expr {$time - $mean}]]
      }
    }
  }
  # the slowest edge of each tree, whichever corner gives it
  foreach clock [all_clocks] {
    lassign [clock_slew_worst $clock] pin slew
    set line [format "%s %s: slowest clock edge %.1f ps at %s" $stage [get_full_name $clock] $slew $pin]
    puts $line
    puts $handle $line
  }
  close $handle
}

# largest slew over every pin that a clock reaches, from its port through buffers, inverters and gates to the sinks
proc clock_slew_worst {clock} {
  set worst [list "" 0.0]
  set pending [get_nets -of_objects [get_property $clock sources]]
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew]
      }
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_clock_gate]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend pending {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $worst
}

# rise arrival at a clock pin, midway between early and late, or empty where the clock does not reach it
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# mean rise arrival over the flops of a clock, memories left out
proc register_clock_mean {clock scene} {
  set macros [lmap inst [block_macros] {string map {\\ ""} [$inst getName]}]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macros} {
      continue
    }
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register of $clock is reached at $scene"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# markers that the router left, from its report; a missing report is a failed route
proc route_markers {report} {
  if {![file exists $report]} {
    error "route: no marker report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
