proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "constraints $file: $message"
  }
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings > 0} {
    error "constraints $file: $warnings warnings, each a constraint that matches nothing or is dropped"
  }
}

# constraints before the tree
# The clocks are ideal nets until the tree is built, so their slew limits are left out of the copy that placement
# reads. With them, the placer's repairs weigh the edges of the ideal nets, and placement moves for nothing.
proc read_ideal_constraints {file} {
  set source [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_max_transition\M.*-clock_path}]
  close $source
  set copy [file join $::env(RESULTS_DIR) ideal_[file tail $file]]
  set sink [open $copy w]
  puts $sink [join $lines "\n"]
  close $sink
  read_constraints $copy
}

proc check_constraints {} {
  utl::redirectStringBegin
  set failed [catch {check_setup -verbose} message]
  set log [string trim [utl::redirectStringEnd]]
  if {$failed} {
    error "check_setup: $message"
  }
  if {$log ne ""} {
    puts $log
    error "check_setup is not clean: unconstrained endpoints, unclocked registers, missing delays or loops"
  }
  puts "constraints: check_setup clean"
}

proc check_macros {orients} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [block_macros]
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni $orients} {
      puts "macro $name has orientation [$inst getOrient], allowed $orients"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro $name lies outside the die"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        puts "macro $name supply pin [[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults illegal macro placements"
  }
  puts "macros: $count legal"
}

proc check_supplies {stage} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults unconnected supply pins"
  }
  # cells lie off their rows until legalized, so before that only the grid and the macros are traced
  foreach net {VDD VSS} {
    if {$stage eq "legal"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every supply pin connected"
}
