# Setup repair at placement can rebuffer a hop with a pair of inverters. Hops are followed through them too, and the
# inverters passed are noted, so that those left without a load can be swept with the buffers.
proc hop_cell {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal] || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    return ""
  }
  if {[string match BUF* $master] || [string match INV* $master]} {
    return $inst
  }
  return ""
}

# the scan input that a net reaches, through buffers or not
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [hop_cell $iterm]
    if {$inst ne ""} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        dict set ::scan_hop_cells [$inst getName] 1
        return $found
      }
    }
  }
  return ""
}

# the inputs of the cells on the way from a net, through buffers or not, to a scan output
proc tail_path {net} {
  foreach iterm [$net getITerms] {
    set inst [hop_cell $iterm]
    if {$inst eq ""} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set ports [$out getBTerms]
    if {[llength $ports] > 0 && [string match scan_out* [[lindex $ports 0] getName]]} {
      return [list $iterm]
    }
    set rest [tail_path $out]
    if {[llength $rest] > 0} {
      return [concat [list $iterm] $rest]
    }
  }
  return {}
}

# A hop between two flops of one leaf buffer shares the whole clock path and needs no hold cell, while a hop between
# leaves pays for the derate on both branches below their common buffer. Once the tree is built, each chain keeps its
# flops and its scan ports, and its flops are grouped by leaf, the groups in the order in which the chain first visited
# them.
proc order_scan_chains {chains sync_flops} {
  set block [ord::get_db_block]
  set ::scan_hop_cells {}
  for {set index 0} {$index < $chains} {incr index} {
    set head [[[$block findBTerm "scan_in\[$index\]"] getNet] getName]
    set first [scan_load [$block findNet $head]]
    if {$first eq ""} {
      error "scan order: scan_in\[$index\] reaches no scan input"
    }
    set head_net [$first getNet]
    set flops {}
    set hop $first
    while {$hop ne ""} {
      set flop [$hop getInst]
      lappend flops $flop
      set out [[$flop findITerm QN] getNet]
      set hop [scan_load $out]
    }
    set path [tail_path $out]
    if {[llength $path] == 0} {
      error "scan order: the chain through [$out getName] reaches no scan output"
    }

    set groups {}
    foreach flop $flops {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $groups]]

    # a synchronizer flop may not start or end a chain
    foreach end {0 end} {
      if {[string match $sync_flops [[lindex $order $end] getName]]} {
        set swap ""
        for {set i 1} {$i < [llength $order] - 1} {incr i} {
          if {![string match $sync_flops [[lindex $order $i] getName]]} {
            set swap $i
            break
          }
        }
        if {$swap eq ""} {
          error "scan order: chain $index holds only synchronizer flops"
        }
        set moved [lindex $order $end]
        lset order $end [lindex $order $swap]
        lset order $swap $moved
      }
    }

    set net $head_net
    foreach flop $order {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # Placement repair can share a buffer on the way out between the scan output and the logic that the last flop
    # feeds. Only the cells behind the last such buffer, which serve the scan output alone, move to a new last flop.
    if {[lindex $order end] ne [lindex $flops end]} {
      set tail ""
      foreach iterm $path {
        if {$tail eq ""} {
          set tail $iterm
        }
        set driven [[[$iterm getInst] findITerm Y] getNet]
        if {[llength [$driven getITerms]] + [llength [$driven getBTerms]] > 2} {
          set tail ""
        }
      }
      if {$tail eq ""} {
        error "scan order: scan output of chain $index shares its driver with other loads"
      }
      $tail disconnect
      $tail connect $net
    }
    puts "scan order: chain $index, [llength $order] flops under [dict size $groups] leaves"
  }

  # buffers and inverters that drove only the old hops
  set swept 1
  set total 0
  while {$swept > 0} {
    set swept 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {!([string match BUF* $master] || [dict exists $::scan_hop_cells [$inst getName]])
          || [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr swept
      }
    }
    incr total $swept
  }
  puts "scan order: $total buffers and inverters swept"
}
