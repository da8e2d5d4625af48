proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc find_macros_of {master_name} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return [lsort -dictionary $bits]
}

# macro pins sit on M4 tracks 48 nm apart, so macros are stacked on that grid
proc track_up {microns} {
  expr {ceil($microns / 0.048 - 1e-6) * 0.048}
}

# spare gates and their ties are kept from repair, and the flops left free, since a flop under dont_touch stops the
# tree builder
proc keep_spares {} {
  set gates 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr flops
    } else {
      set_dont_touch [get_cells [$inst getName]]
      incr gates
    }
  }
  puts "spares: $gates gates and ties kept, $flops flops"
}

# each memory clock pin with the clock gate that drives it alone, the gate placed beside the pin
proc place_memory_gates {} {
  set gates {}
  foreach macro [block_macros] {
    set name [string map {\\ ""} [$macro getName]]
    if {![get_property [get_cells $name] is_memory]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin $name/[[$iterm getMTerm] getName]
      if {![get_property [get_pins $pin] is_clock]} {
        continue
      }
      set gate ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq "" || [llength [$net getITerms]] != 2} {
        error "clock tree: memory clock pin $pin has no clock gate of its own"
      }
      set clocks [get_property [get_pins [string map {\\ ""} [$gate getName]]/CLK] clocks]
      if {[llength $clocks] != 1} {
        error "clock tree: the gate of $pin is not reached by exactly one clock"
      }
      lassign [$iterm getAvgXY] found x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      lappend gates [list $gate $iterm [get_full_name [lindex $clocks 0]] $pin]
    }
  }
  return $gates
}

# the builder drives a gated memory pin through buffers of its own, which only add delay to a pin beside its gate
proc take_out_gate_buffers {gate iterm} {
  set gate_net [[$gate findITerm GCLK] getNet]
  set buffers {}
  set net [$iterm getNet]
  while {$net ne $gate_net} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "clock tree: [$iterm getName] is not driven by [$gate getName] through single buffers"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  $iterm disconnect
  $iterm connect $gate_net
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

# the nearest leaf nets of a clock to an instance, by their drivers, within a distance in um
proc nearby_leaves {inst clock reach count skip} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp "^clknet_leaf_\\d+_${clock}\$" [$net getName]] || $net in $skip} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($micron)}]
        if {$distance <= $reach} {
          lappend found [list $distance $net]
        }
      }
    }
  }
  return [lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}]
}
