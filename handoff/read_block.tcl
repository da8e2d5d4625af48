source [file join [file dirname [info script]] session.tcl]

# the block's abstract and timing view under one instance, as a chip reads them
foreach lef $::env(HANDOFF_LEFS) {
  read_strict "abstract $lef" [list read_lef $lef]
}
set level $::env(HANDOFF_LEVEL)
foreach lib $::env(HANDOFF_LIBS) {
  if {[string match */${level}_* $lib]} {
    read_strict "timing view $lib" [list read_liberty $lib]
  } else {
    read_liberty $lib
  }
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
read_strict "one-instance netlist" [list link_design chip]

set report [open $::env(HANDOFF_REPORT) w]
puts $report "abstract and timing view [lindex $::env(HANDOFF_LEFS) end] [lindex $::env(HANDOFF_LIBS) end]"
set faults {}

# outline against the layout's die
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "no $level in the abstract"
}
set source [open $::env(HANDOFF_DEF)]
set header [read $source 200000]
close $source
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]
    || ![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> units]} {
  error "no die area in $::env(HANDOFF_DEF)"
}
set width [expr {double($x1 - $x0) / $units}]
set height [expr {double($y1 - $y0) / $units}]
set lef_width [expr {double([$master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set lef_height [expr {double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
if {abs($width - $lef_width) > 1e-3 || abs($height - $lef_height) > 1e-3} {
  lappend faults "abstract is $lef_width by $lef_height um, the layout $width by $height"
}

# signal pins of the abstract, the timing view and the netlist agree, and the supplies have pins on the layers where
# the level above joins them
set abstract {}
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    dict set supplies [$mterm getName] $layers
    foreach layer $::env(HANDOFF_SUPPLY_LAYERS) {
      if {$layer ni $layers} {
        lappend faults "supply [$mterm getName] has no pin on $layer"
      }
    }
  } else {
    lappend abstract [$mterm getName]
  }
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  lappend faults "supply pins [dict keys $supplies], not VDD and VSS"
}
# the timing view lists each bus as a whole and bit by bit, and only the bits are compared
set timing [lmap pin [get_lib_pins */$level/*] {get_name $pin}]
set buses [lsort -unique [lmap name $timing {expr {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] ? $bus : [continue]}}]]
set timing [lmap name $timing {expr {$name in $buses ? [continue] : $name}}]
set netlist [lmap port [get_ports *] {get_full_name $port}]
foreach {name list} [list abstract $abstract "timing view" $timing netlist $netlist] {
  foreach {other other_list} [list abstract $abstract "timing view" $timing netlist $netlist] {
    set missing [lmap pin $list {expr {$pin in $other_list ? [continue] : $pin}}]
    if {[llength $missing] > 0} {
      lappend faults "[llength $missing] pins of the $name not in the $other, first [lindex $missing 0]"
    }
  }
}
if {[llength [$master getObstructions]] == 0} {
  lappend faults "abstract has no obstructions"
}
puts $report [format "abstract: %.3f by %.3f um, %d signal pins, supplies %s, %d obstructions" $lef_width $lef_height \
  [llength $abstract] [join [lmap {net layers} $supplies {string cat $net " on " [join $layers /]}] ", "] \
  [llength [$master getObstructions]]]

# the budgets at the chip's ports, timed through the timing view, against the same ports on the layout. the clock
# ports and the resets that only internal bounds constrain are left out. a port may come out worse, and better only
# by the rounding figure.
read_strict "port constraints" [list read_sdc $::env(HANDOFF_PORTS_SDC)]
set expected {}
set source [open $::env(HANDOFF_EXPECTED)]
foreach line [lrange [split [string trim [read $source]] "\n"] 1 end] {
  dict set expected [lindex [split $line "\t"] 0] [lrange [split $line "\t"] 2 3]
}
close $source
set skipped [concat [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}] $::env(HANDOFF_UNCOMPARED)]
# ports that case analysis holds constant have no path to compare
foreach port [get_ports *] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend skipped [get_full_name $port]
  }
}
set differences {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  foreach check {setup hold} want [dict get $expected $name] have [list [figure $port slack_max] [figure $port slack_min]] {
    if {($want eq "-") != ($have eq "-")} {
      lappend faults "$check at $name: $have through the timing view, $want on the layout"
    } elseif {$want ne "-"} {
      lappend differences [list [expr {$have - $want}] $check $name $have $want [get_property $port direction]]
    }
  }
}
if {[llength $differences] == 0} {
  error "no port timed through the timing view"
}
set differences [lsort -real -index 0 $differences]
foreach {label entry} [list pessimistic [lindex $differences 0] optimistic [lindex $differences end]] {
  lassign $entry difference check name have want
  if {$label eq "optimistic" && $difference <= 0} {
    set label "narrowly pessimistic"
  }
  puts $report [format "ports: most %s %s at %s, %.3f ps through the timing view against %.3f ps on the layout" \
    $label $check $name $have $want]
}
foreach direction {input output} {
  foreach check {setup hold} {
    set found [lsearch -all -inline -index 5 [lsearch -all -inline -index 1 $differences $check] $direction]
    if {[llength $found] > 0} {
      puts $report [format "ports: %s %s through the timing view less the layout, %.3f to %.3f ps over %d ports" \
        $direction $check [lindex $found 0 0] [lindex $found end 0] [llength $found]]
    }
  }
}
set rounding $::env(HANDOFF_ROUNDING)
foreach entry $differences {
  lassign $entry difference check name have want
  if {$difference > $rounding} {
    lappend faults [format "%s at %s is %.3f ps better through the timing view than on the layout, against %.3f ps" \
      $check $name $difference $rounding]
  }
}
puts $report "ports: [llength $differences] slacks compared, left out [join $skipped {, }]"

write_port_slacks $::env(HANDOFF_SLACKS)

foreach fault $faults {
  puts $report "fault: $fault"
}
close $report
if {[llength $faults] > 0} {
  error "$level views: [llength $faults] faults, the first: [lindex $faults 0]"
}
puts "read: $level abstract and timing view read clean"
