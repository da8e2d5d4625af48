set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/metal_eco_connect.tcl
source $flow/route_reports.tcl

# The router also moves the wires of nets beside the ones that it routes, clock trunks included. Every untouched net
# therefore has its wires turned into special wires, which the router keeps and routes around, and only the touched
# nets' wiring is taken from this session into the edited layout. The session starts from the released database
# and not from a DEF of it: from the DEF, the router left over a thousand markers with the same 43 nets.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source $flow/settings_$design.tcl
# The database keeps the back end's routing layers. The kit's wire values are not set here, because with them the
# same 43 nets were left with a hundred markers, and with none without them.

global_route -start_incremental
set touched [apply_edits $::env(ECO_EDITS)]

# nets released in earlier rounds keep their wires as plain wires, which the router may move
set released {}
if {[file exists $results/released_nets.txt]} {
  set source [open $results/released_nets.txt]
  set released [lsort -unique [split [string trim [read $source]] "\n"]]
  close $source
}
set free [lsort [concat $touched $released]]

# held nets
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $free [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: round $::env(ECO_ROUND), $held nets held with $shapes shapes, [llength $touched] to route, [llength $released] free to move"

# routes of the touched nets
global_route -end_incremental
detailed_route -output_drc $results/eco_route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -droute_end_iter 64 -verbose 1

# Where the router leaves markers, the held nets at them and beside them are released for the next round, which
# starts again from the released database. The last round keeps what it has, and the markers go to the record.
set markers [route_markers $results/eco_route_drc.rpt]
puts "eco: round $::env(ECO_ROUND) leaves $markers markers"
set again [expr {$markers > 0 && $::env(ECO_ROUND) < $::env(ECO_ROUNDS)}]
if {$again} {
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {$micron * (1 << ($::env(ECO_ROUND) - 1))}]
  set boxes {}
  set named {}
  set source [open $results/eco_route_drc.rpt]
  foreach line [split [read $source] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend named $name
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $micron) - $margin}] [expr {round($y1 * $micron) - $margin}] \
        [expr {round($x2 * $micron) + $margin}] [expr {round($y2 * $micron) + $margin}]]
    }
  }
  close $source
  set more {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [lsearch -exact -sorted $free $name] >= 0} {
      continue
    }
    set near [expr {$name in $named}]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        foreach area $boxes {
          lassign $area x1 y1 x2 y2
          if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend more $name
    }
  }
  set sink [open $results/released_nets.txt a]
  puts $sink [join $more "\n"]
  close $sink
  puts "eco: round $::env(ECO_ROUND) releases [llength $more] held nets within [expr {$margin / $micron}] um of its markers"
} else {
  set open 0
  foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      puts "eco: $name has no wire"
      incr open
    }
  }
  if {$open > 0} {
    error "eco: $open touched nets left without wires"
  }
  write_def $results/7_2_scratch.def
  set sink [open $results/free_nets.txt w]
  puts $sink [join $free "\n"]
  close $sink
}
