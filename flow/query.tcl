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
