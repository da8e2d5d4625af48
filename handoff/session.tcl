proc read_libraries {} {
  foreach lib $::env(HANDOFF_LIBS) {
    if {![file readable $lib]} {
      error "missing library $lib"
    }
    read_liberty $lib
  }
}

# run a command and stop on any warning or error that it prints, but those allowed by number
proc read_strict {what command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$what: $message"
  }
  set faults {}
  foreach line [split $log "\n"] {
    if {[regexp {^(?:\[(?:WARNING|ERROR) [A-Z]+-|(?:Warning|Error):? )([0-9]+)} $line -> id] && $id ni $allowed} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    error "$what: [llength $faults] warnings, the first: [lindex $faults 0]"
  }
}

proc figure {object property} {
  set value [get_property $object $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return -
  }
  format %.3f $value
}

# worst setup and hold slack through every port bit, for comparing two readings of the same constraints
proc write_port_slacks {path} {
  set table [open $path w]
  puts $table [join {port direction setup hold} "\t"]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    puts $table [join [list $port [get_property $object direction] [figure $object slack_max] \
      [figure $object slack_min]] "\t"]
  }
  close $table
}
