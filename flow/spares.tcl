set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/read_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl

read_def $results/2_global_place.def
source $flow/supplies.tcl
read_ideal_constraints $::env(SDC_FILE)
# settings after the constraints, whose own variables share the global scope
source $flow/settings_$design.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDefUnits]
proc um {value} {
  global micron
  expr {$value / double($micron)}
}

# one group: function, master, tie net of its inputs
# Gates of AND type sit on the high tie and the rest on the low one, so that both constants stand in every group for
# the fix that needs one, and neither tie is left without a load.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_R hi
  nand2 NAND2x1_ASAP7_75t_R hi
  nor2 NOR2x1_ASAP7_75t_R lo
  nor2 NOR2x1_ASAP7_75t_R lo
  inv INVx1_ASAP7_75t_R lo
  inv INVx1_ASAP7_75t_R lo
  aoi22 AOI22x1_ASAP7_75t_R hi
  oai22 OAI22x1_ASAP7_75t_R lo
  ao32 AO32x1_ASAP7_75t_R hi
  buf BUFx2_ASAP7_75t_R lo
  buf BUFx4_ASAP7_75t_R lo
  dff DFFHQNx1_ASAP7_75t_R lo
  dff DFFHQNx1_ASAP7_75t_R lo
}

# spare area
# Groups must reach the logic, so the reach is held over the placed cells, and groups stand on rows clear of the
# macros' keep-outs. At the top the cells in the channels are left out, since the channels' tracks carry the
# partition buses and the clock trunks.
set partitions {}
set macro_boxes {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macro_boxes $corners
  if {[string match sgc_* [[$inst getMaster] getName]]} {
    lappend partitions $corners
  }
}

proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  expr {hypot($dx, $dy)}
}

proc in_channel {x y} {
  global partitions channel micron
  foreach box $partitions {
    if {[distance_to_box $x $y $box] < $channel * $micron} {
      return 1
    }
  }
  return 0
}

proc clear_of_macros {x y} {
  global macro_boxes spare_clearance micron
  foreach box $macro_boxes {
    if {[distance_to_box $x $y $box] < $spare_clearance * $micron} {
      return 0
    }
  }
  return 1
}

set points {}
set channel_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[llength $partitions] > 0 && [in_channel {*}$point]} {
    lappend channel_points $point
  } else {
    lappend points $point
  }
}

# rows sampled every micron along the row and every fourth row
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [[$row getBBox] yMin]
}
set row_ys [lsort -integer -unique $row_ys]
set sampled_ys {}
for {set i 0} {$i < [llength $row_ys]} {incr i 4} {
  dict set sampled_ys [lindex $row_ys $i] 1
}
set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $sampled_ys [$box yMin]]} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $micron / 2}]} {$x < [$box xMax]} {incr x $micron} {
    if {[clear_of_macros $x $y] && !([llength $partitions] > 0 && [in_channel $x $y])} {
      lappend sites [list $x $y]
    }
  }
}
if {[llength $sites] == 0 || [llength $points] == 0} {
  error "spares: no logic, or no row space clear of the macros"
}

proc nearest {x y candidates} {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc farthest {points groups} {
  set worst ""
  set worst_distance -1
  foreach point $points {
    lassign $point x y
    set distance 1e18
    foreach group $groups {
      lassign $group gx gy
      set distance [expr {min($distance, hypot($gx - $x, $gy - $y))}]
    }
    if {$distance > $worst_distance} {
      set worst $point
      set worst_distance $distance
    }
  }
  list $worst $worst_distance
}

# group places
# The core is cut into squares whose half diagonal is the reach, and each square that holds logic takes a group at the
# centre of that logic. A cell left beyond the reach then takes a group of its own.
set reach [expr {$spare_reach * $micron}]
set core [$block getCoreArea]
set pitch [expr {$spare_reach * sqrt(2.0)}]
set columns [expr {int(ceil([um [$core dx]] / $pitch))}]
set lines [expr {int(ceil([um [$core dy]] / $pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $lines}]
proc tile_of {x y} {
  global core tile_width tile_height columns lines
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set line [expr {min($lines - 1, int(($y - [$core yMin]) / $tile_height))}]
  list $column $line
}

set tile_logic {}
foreach point $points {
  lassign $point x y
  set tile [tile_of $x $y]
  if {[dict exists $tile_logic $tile]} {
    lassign [dict get $tile_logic $tile] sum_x sum_y count
    dict set tile_logic $tile [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  } else {
    dict set tile_logic $tile [list $x $y 1]
  }
}

set groups {}
foreach tile [lsort [dict keys $tile_logic]] {
  lassign [dict get $tile_logic $tile] sum_x sum_y count
  lappend groups [nearest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $sites]
}
set squares [llength $groups]

# SPARE_PLAN_REACH adds groups until every row site outside the keep-outs and channels, not only the placed logic,
# lies that near one, for a layout whose repair after this stage puts buffers where no logic stood, as the top
# rebuilt for a change did
set plan_reach $reach
set plan_points $points
if {[info exists ::env(SPARE_PLAN_REACH)]} {
  set plan_reach [expr {min($reach, $::env(SPARE_PLAN_REACH) * $micron)}]
  set plan_points [concat $points $sites]
}
while 1 {
  lassign [farthest $plan_points $groups] worst distance
  if {$distance <= $plan_reach} {
    break
  }
  set site [nearest {*}$worst $sites]
  if {$site in $groups} {
    error "spares: [format "(%.1f, %.1f)" {*}[lmap v $worst {um $v}]] lies beyond reach of every site"
  }
  lappend groups $site
}
puts "spares: $squares squares with logic, [expr {[llength $groups] - $squares}] groups added for reach"
set ordered {}
foreach group [lsort -unique $groups] {
  lassign [tile_of {*}$group] column line
  lappend ordered [list $line [lindex $group 0] $group]
}
set groups [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $entry 2}]

# cells
# Each group is laid out as two rows of cells around its place, and legalized with the rest. Outputs stay open,
# the flops' clock pins join the core clock net at its port, so that the tree counts them among its sinks from the
# start, and the other inputs go on the group's ties.
set clock_net [[$block findBTerm clk] getNet]
set spare_area 0.0
set spare_cells 0
set index 0
foreach group $groups {
  lassign $group gx gy
  set tag [format "spare_g%02d" $index]
  set ties {}
  set members {}
  foreach {level master pin} {lo TIELOx1_ASAP7_75t_R L hi TIEHIx1_ASAP7_75t_R H} {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${tag}_tie${level}_0]
    set net [odb::dbNet_create $block ${tag}_$level]
    [$tie findITerm $pin] connect $net
    dict set ties $level $net
    lappend members $tie
  }
  set counts {}
  foreach {function master tie} $group_cells {
    set count [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    dict set counts $function [expr {$count + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_${function}_$count]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [dict get $ties $tie]
      }
    }
    lappend members $inst
  }

  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$gx - $width / 4}]
  set y $gy
  set row_start $x
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    incr spare_cells
    incr x [$master getWidth]
    if {$x - $row_start > $width / 2 && $y == $gy} {
      set x $row_start
      set y [expr {$gy + [$master getHeight]}]
    }
  }
  incr index
}
global_connect
detailed_placement
keep_spares

# reach on the legal places
set centres {}
for {set index 0} {$index < [llength $groups]} {incr index} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match [format "spare_g%02d_*" $index] [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
lassign [farthest $points $centres] worst distance
puts [format "spares: %d groups, %d cells, %.2f um2, reach %.1f um, farthest cell %.1f um from a group" \
  [llength $centres] $spare_cells $spare_area $spare_reach [um $distance]]
if {$distance > $reach * 1.02} {
  error [format "spares: cell at (%.1f, %.1f) lies %.1f um from the nearest group, beyond the reach" \
    [um [lindex $worst 0]] [um [lindex $worst 1]] [um $distance]]
}
if {[llength $channel_points] > 0} {
  lassign [farthest $channel_points $centres] worst distance
  puts [format "spares: channel cells up to %.1f um from a group" [um $distance]]
}

# logic under each group
set index 0
foreach centre $centres {
  lassign $centre gx gy
  set modules {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $gx) < 5 * $micron && abs($y - $gy) < 5 * $micron} {
      regexp {^\\?([^./\\]+)} $name -> module
      dict incr modules $module
    }
  }
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $modules] 0 3]
  puts [format "spares: g%02d at (%.1f, %.1f) over %s" $index [um $gx] [um $gy] $top]
  incr index
}

check_placement -verbose
check_supplies legal
check_constraints
write_def $results/2_spares.def
