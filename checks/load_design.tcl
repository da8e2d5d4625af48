proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# read a command's output, and stop on any warning in it but those allowed
proc read_strict {what command {allowed {}}} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$what: $message"
  }
  set warnings {}
  foreach {line id} [regexp -all -inline -line {^\[(?:WARNING|ERROR) ([A-Z]+-[0-9]+)\].*$} $log] {
    set known 0
    foreach {allowed_id pattern} $allowed {
      if {$id eq $allowed_id && [regexp -- $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    error "$what: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# libraries
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS)] {
  need_file $file
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# one level from its layout, or the block flat from the netlists of every level
if {$::env(CHECK_DEF) ne ""} {
  need_file $::env(CHECK_DEF)
  read_def $::env(CHECK_DEF)
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    need_file $netlist
    read_verilog $netlist
  }
  # partitions keep their level, since their parasitics are read by instance path
  link_design -hier $::env(CHECK_TOP)
}

# parasitics ahead of the constraints, since the port budgets count from the mean clock arrival that the constraints
# measure when they are read. a partition's file is read under its instance path, or every level comes in the one
# file of checks/merge_spef.py, in which each net through a partition pin is a single network under the top's name.
need_file $::env(CHECK_SDC)
if {$::env(CHECK_SPEFS) eq ""} {
  error "no extracted parasitics given"
}
set ::clock_tree_built 1
foreach {path spef} $::env(CHECK_SPEFS) {
  need_file $spef
  if {$path eq "."} {
    read_strict "parasitics $spef" [list read_spef $spef]
  } else {
    read_strict "parasitics $spef" [list read_spef -path $path $spef]
  }
}
set parasitics extracted
# the top's reset bounds end at the partitions' reset pins, which are hierarchical when read flat, so the timer drops
# those ends; flat_timing.tcl bounds the same paths to the partitions' synchronizers instead.
set allowed {}
if {$::env(CHECK_DEF) eq ""} {
  set allowed {STA-3440 {no path can end at 'u_(codec|lane[0-3])/(ring_)?rst_n'}}
}
read_strict "constraints $::env(CHECK_SDC)" [list read_sdc $::env(CHECK_SDC)] $allowed
set_propagated_clock [all_clocks]

# every driver with a load must have its extracted network. a net without a load has none, so only the drivers of
# such nets may stay bare.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial_count]} {
  error "parasitic annotation: unparsed report\n$annotation"
}
set unannotated {}
set bare_loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins $name]
  lappend unannotated $pin
  # an output left without a net has no load. the timer gives such a pin the net NULL.
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  # the net goes to report_net as an object, since its name would need the escapes of its bus indices again. the
  # report counts the loads across the hierarchy, so those on the other level count too.
  utl::redirectStringBegin
  set failed [catch {report_net $net} message]
  set net_report [utl::redirectStringEnd]
  if {$failed} {
    error "parasitic annotation: no report of the net at $name: $message"
  }
  if {![regexp {Number of loads: ([0-9]+)} $net_report -> loads]} {
    error "parasitic annotation: no load count for $name"
  }
  if {$loads > 0} {
    lappend bare_loaded $name
  }
}
if {[llength $unannotated] != $unannotated_count} {
  error "parasitic annotation: $unannotated_count drivers counted, [llength $unannotated] listed"
}
if {[llength $bare_loaded] > 0 || $partial_count > 0} {
  set first [join [lrange $bare_loaded 0 4] ", "]
  error "parasitic annotation: [llength $bare_loaded] loaded nets without parasitics ($first),\
    $partial_count drivers with parasitics in part"
}
puts "design: [[ord::get_db_block] getName], $::env(CHECK_MODE) mode at $::env(CHECK_CORNER), parasitics $parasitics"
