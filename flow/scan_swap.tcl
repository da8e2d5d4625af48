set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop takes its scan twin of the same edge, drive and threshold
# the twin has two more pins, so the instance is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[RLS]+)$} $master -> edge drive suffix]} {
    set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
    if {$twin eq "NULL"} {
      error "scan swap: no twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
}
puts "scan swap: $swapped flops now scan flops"
