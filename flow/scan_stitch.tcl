set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
    }
  }
  error "scan stitch: clock pin of [[$iterm getInst] getName] has no source"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# drop a constant driver that nothing reads any more
proc sweep_constant {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# scan flops by clock domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan stitch: [$inst getName] is clocked from $root"
    }
    dict lappend domains $root $inst
  }
}

# measure each flop along the scan port edge (u) and away from it (v)
set die [$block getDieArea]
set port_box [[$block findBTerm "scan_out\[0\]"] getBBox]
if {[$port_box xMax] >= [$die xMax]} {
  set edge east
} elseif {[$port_box xMin] <= [$die xMin]} {
  set edge west
} elseif {[$port_box yMin] <= [$die yMin]} {
  set edge south
} else {
  set edge north
}
proc edge_coordinates {inst edge die} {
  lassign [$inst getLocation] x y
  switch $edge {
    east {return [list $y [expr {[$die xMax] - $x}]]}
    west {return [list $y [expr {$x - [$die xMin]}]]}
    south {return [list $x [expr {$y - [$die yMin]}]]}
    north {return [list $x [expr {[$die yMax] - $y}]]}
  }
}

# each chain takes a slice along the edge and runs out and back in an even number of bands,
# so that it starts and ends beside the scan ports
set band [ord::microns_to_dbu 2.7]
set chain_index 0
foreach {clock count} [list clk $clk_chains ring_clk $ring_chains] {
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lappend keyed [list {*}[edge_coordinates $inst $edge $die] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  if {$total < $count} {
    error "scan stitch: $total $clock flops for $count chains"
  }
  for {set k 0} {$k < $count} {incr k} {
    set slice [lrange $keyed [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set low [lindex $slice 0 0]
    set width [expr {max(1, [lindex $slice end 0] - $low + 1)}]
    set bands [expr {max(2, 2 * round($width / (2.0 * $band)))}]
    set banded {}
    foreach entry $slice {
      lassign $entry u v inst
      set index [expr {min($bands - 1, ($u - $low) * $bands / $width)}]
      lappend banded [list $index [expr {$index % 2 ? -$v : $v}] $inst]
    }
    set chain {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
      lappend chain [lindex $entry 2]
    }

    # a synchronizer flop may not start or end a chain
    foreach end {0 end} {
      if {[string match $sync_flops [[lindex $chain $end] getName]]} {
        set swap ""
        for {set i 1} {$i < [llength $chain] - 1} {incr i} {
          if {![string match $sync_flops [[lindex $chain $i] getName]]} {
            set swap $i
            break
          }
        }
        if {$swap eq ""} {
          error "scan stitch: chain $chain_index holds only synchronizer flops"
        }
        set moved [lindex $chain $end]
        lset chain $end [lindex $chain $swap]
        lset chain $swap $moved
      }
    }

    set net [port_net "scan_in\[$chain_index\]"]
    set i 0
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN] "scan_chain_${chain_index}_$i"]
      incr i
    }

    # the scan output takes the last flop through a buffer
    set out_net [port_net "scan_out\[$chain_index\]"]
    set buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
          set buffer $driver
        } elseif {[string match TIE* $master]} {
          odb::dbInst_destroy $driver
        } else {
          error "scan stitch: scan_out\[$chain_index\] is driven by $master"
        }
      }
    }
    if {$buffer eq ""} {
      set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER)] "scan_out_buffer_$chain_index"]
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[[lindex $chain end] getLocation]
      $buffer setPlacementStatus PLACED
    } else {
      set former [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      if {$former ne "NULL"} {
        sweep_constant $former
      }
    }
    [$buffer findITerm A] connect $net
    puts "scan chain $chain_index: $clock, [llength $chain] flops"
    incr chain_index
  }
}
global_connect
