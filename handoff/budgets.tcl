source [file join [file dirname [info script]] session.tcl]

# final layout and parasitics
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_libraries
read_def $::env(HANDOFF_DEF)
read_strict "parasitics" [list read_spef $::env(HANDOFF_SPEF)]

# constraints as sign-off reads them, after the parasitics, since the port budgets count from the mean clock arrival
# that the constraints measure as they are read
set ::clock_tree_built 1
read_strict "constraints" [list read_sdc $::env(HANDOFF_SDC)]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics again, since the nets reduced while the constraints measured the arrivals keep the load they had then
read_strict "parasitics" [list read_spef $::env(HANDOFF_SPEF)]

# the register nearest the mean arrival of each clock, from which every port budget counts
set table [open $::env(HANDOFF_ARRIVALS) w]
puts $table "# $::env(HANDOFF_LEVEL) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) from $::env(HANDOFF_DEF)"
puts $table [join {clock reference early late mean} "\t"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$name has no register at its mean arrival: $words"
  }
  set reference [lindex $words 3]
  puts $table [join [list $name [get_full_name $reference] [format %.4f [get_property $reference arrival_min_rise]] \
    [format %.4f [get_property $reference arrival_max_rise]] [format %.4f [mean_clock_arrival $name]]] "\t"]
}
close $table

write_port_slacks $::env(HANDOFF_SLACKS)
puts "budgets: $::env(HANDOFF_LEVEL) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) measured"
