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

# order each domain along rows of bands, alternating direction, and cut it into balanced chains
set band [expr {10 * 0.27}]
set chain_index 0
foreach {clock count} [list clk $clk_chains ring_clk $ring_chains] {
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set total [llength $ordered]
  if {$total < $count} {
    error "scan stitch: $total $clock flops for $count chains"
  }
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]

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
