# connections of a metal-only ECO patch on the loaded database
# Each pin leaves its old net, a spare's tie net among them, and joins its new one. Both nets count as touched, since
# the old one keeps a wire to a pin that it no longer has. Touched nets lose their wires, for the router to draw anew.
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_connect {instance pin name} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $instance"
  }
  # spares are kept from repair by dont_touch, which also bars their edits; a DEF carries no dont_touch, and the
  # last session sets it again
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getSigType] in {POWER GROUND CLOCK}} {
      error "eco: $instance/$pin is on [$old getSigType] net [$old getName]"
    }
    $old setDoNotTouch 0
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  set net [eco_net $name]
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::eco_touched $name
}

proc apply_edits {edits} {
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  set ::eco_touched {}
  source $edits
  if {[llength [$block getInsts]] != $cells} {
    error "eco: the edits changed the number of cells"
  }
  set touched [lsort -unique $::eco_touched]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}
