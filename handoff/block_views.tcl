source [file join [file dirname [info script]] session.tcl]
set corner $::env(HANDOFF_CORNER)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_libraries
read_db $::env(HANDOFF_ODB)
read_strict "parasitics" [list read_spef $::env(HANDOFF_SPEF)]

# the hand-off constraints of this corner without their port drivers, since the model counts the clock port's driver
# into every arc
set source [open $::env(HANDOFF_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set sink [open $::env(HANDOFF_VIEW_SDC) w]
puts $sink [join $lines "\n"]
close $sink
read_strict "constraints" [list read_sdc $::env(HANDOFF_VIEW_SDC)]
report_worst_slack -max
report_worst_slack -min

# the abstract takes its supply pins from the M9 straps alone, so the M8 straps, which reach the block's edges as well,
# are added to each supply pin as a second port
proc add_strap_pins {path layer} {
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set source [open $path]
  set lef [split [read $source] "\n"]
  close $source
  foreach net {VDD VSS} {
    set rects {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          set edges [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $microns}}]
          lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$edges]
        }
      }
    }
    set pin [lsearch -exact $lef "  PIN $net"]
    if {[llength $rects] == 0 || $pin < 0} {
      error "$net has no strap on $layer or no pin in the abstract"
    }
    set port [lsearch -exact -start $pin $lef "    PORT"]
    set lef [linsert $lef $port "    PORT" "      LAYER $layer ;" {*}$rects "    END"]
  }
  set sink [open $path w]
  puts -nonewline $sink [join $lef "\n"]
  close $sink
}

set level $::env(HANDOFF_LEVEL)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $level $::env(HANDOFF_LIB)
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  add_strap_pins $::env(HANDOFF_LEF) M8
}

puts "views: $level $::env(HANDOFF_MODE) $corner written"
