# clock path slew limits, noted as the constraints set them
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach clock [get_clocks -quiet [lindex $args end]] {
      dict set ::slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] load_design.tcl]

set blocks $::env(CHECK_BLOCKS)
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return -
  }
  format %.2f $value
}

proc record {table kind clock pin parent} {
  puts $table [join [list $kind $clock [get_full_name $pin] $parent [figure $pin arrival_min_rise] \
    [figure $pin arrival_max_rise] [figure $pin slew_max]] "\t"]
}

set table [open $::env(CHECK_TABLE) w]
puts $table "# level $::env(CHECK_LEVEL) mode $::env(CHECK_MODE) corner $::env(CHECK_CORNER) parasitics $parasitics"
dict for {clock value} $slew_limits {
  puts $table "limit\t$clock\t$value"
}

# flops, memories and partitions are sinks of a clock, and every other cell passes it on
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pending {}
  foreach port [get_property $clock sources] {
    record $table port $name $port -
    lappend pending [list [get_nets -of_objects $port] [get_full_name $port]]
  }
  set sinks 0
  set tree_cells {}
  set visited {}
  set reached {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parent
    if {[dict exists $visited [get_full_name $net]]} {
      error "clock $name meets [get_full_name $net] twice, through a loop or a second driver"
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[dict exists $reached [get_full_name $pin]]} {
        continue
      }
      dict set reached [get_full_name $pin] 1
      # read flat, the clock enters a partition through its pin and goes on by the net inside
      if {[get_property $cell is_hierarchical]} {
        set inside [get_nets -quiet [get_full_name $pin]]
        if {$inside eq ""} {
          error "clock $name enters [get_full_name $pin], which has no net inside"
        }
        lappend pending [list $inside $parent]
        continue
      }
      if {$master in $blocks} {
        record $table block:$master $name $pin $parent
        incr sinks
      } elseif {[get_property $cell is_memory]} {
        record $table macro $name $pin $parent
        incr sinks
      } elseif {[get_property $pin is_register_clock]} {
        record $table flop $name $pin $parent
        incr sinks
      } elseif {[dict exists $registers [get_full_name $cell]]} {
        error "clock $name reaches [get_full_name $pin], a data pin of a register, from $parent"
      } else {
        record $table tree $name $pin $parent
        dict set tree_cells [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] area]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          record $table tree $name $output [get_full_name $pin]
          set driven [get_nets -quiet -of_objects $output]
          if {$driven ne ""} {
            lappend pending [list $driven [get_full_name $output]]
          }
        }
      }
    }
  }
  if {$sinks == 0} {
    error "clock $name reaches no register"
  }
  set area 0.0
  foreach cell_area [dict values $tree_cells] {
    set area [expr {$area + $cell_area}]
  }
  puts $table [join [list cells $name [dict size $tree_cells] [format %.3f $area]] "\t"]
  puts "clock tree: $name, $sinks sinks"
}
close $table
