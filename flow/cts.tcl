set flow $::env(FLOW_DIR)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $flow/route_libraries.tcl
source $flow/checks.tcl
source $flow/query.tcl
source $flow/route_reports.tcl
source $flow/route_modes.tcl

read_def $results/3_place.def
# the timing graph is built here, so that its notes on the FF library are not taken for faults of the constraints
report_worst_slack -max
source $flow/supplies.tcl
# the clock slew limits come in with the modes once the tree stands, since the builder would take them as its aim
# at the registers, a looser one than the libraries' own pace that it aims at without them
read_ideal_constraints $::env(SDC_FILE)
source $flow/settings_$design.tcl
keep_spares
source $::env(RC_TCL)
# the kit prices clock wires at about 51 ohm/um, and the tree runs on M5 at 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# input ports that meet logic get a buffer at the pin
# Sign-off wants a buffer between every switching port and its logic, and only flops count as none (a clock
# gate's enable is logic).
set register_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set logic 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    if {![dict exists $register_pins [get_full_name $pin]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set location [[$block findBTerm $name] getBBox]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers \
    -location [list [ord::dbu_to_microns [$location xMin]] [ord::dbu_to_microns [$location yMin]]]]
  # setup repair would take a port buffer out again on a tight input path
  set_dont_touch [get_cells [$buffer getName]]
}
puts "clock tree: $port_buffers input ports buffered"

# memories behind gates of their own
# The builder would give the memories a macro tree of their own, clocked apart from the flops that drive them. Each
# memory clock pin (25 fF, a whole leaf of flops) has its own clock gate in the RTL instead, which is placed beside
# the pin, so that the builder balances the gate with the flops.
set memory_gates [place_memory_gates]
global_connect
detailed_placement
puts "clock tree: [llength $memory_gates] memory clock gates"

# tree
# BUFx12-class cells on M5 keep the insertion near 220 ps at SS; the skew bound stops the builder from spending
# skew on setup, which the port budgets and the hold of the memories cannot afford. A bound of 25 ps built deeper
# trees at 909 ps, 20 ps later and 24 to 44 um2 larger, which took both partitions over their utilization band.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $cts_buffers -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memories ahead of the flops
# The builder hangs each memory gate early on a leaf of its own and drives the memory through a buffer, which only
# adds delay to a pin beside the gate. The buffer is taken out. A memory must not be clocked later than the flops that
# drive it, and its inputs need 50 ps of hold, so each gate is then sized among the kit's clock gates, and moved up
# one level where that serves, to bring the memory closest to 10 ps ahead of the mean flop at SS with edges of at most
# 50 ps at the gate and the memory. Where neither reaches within 8 ps of that, the four nearest other leaves of the
# clock within 40 um are tried too, and a gate still early gets a clock buffer of its own in front, since at 909 ps
# the builder hung a gate of each partition on a leaf 30 to 40 ps early, which took the block's skew over 100 ps.
set taken 0
foreach entry $memory_gates {
  lassign $entry gate iterm clock pin
  incr taken [take_out_gate_buffers $gate $iterm]
}
puts "clock tree: $taken buffers taken out behind memory gates"
estimate_parasitics -placement

set clock_edge_target 50.0
set memory_delays 0
set sizes {}
foreach flavor {R L} {
  foreach drive {1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC} {
    lappend sizes ICGx${drive}_ASAP7_75t_$flavor
  }
}
foreach entry $memory_gates {
  lassign $entry gate iterm clock pin
  set target [expr {[register_clock_mean $clock slow] - 10.0}]
  set input [$gate findITerm CLK]
  set gate_pin "[string map {\\ ""} [$gate getName]]/CLK"
  set leaf [$input getNet]
  set parent $leaf
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
      if {[regexp {^BUFx} [[$buffer getMaster] getName]] && ![[[$buffer findITerm A] getNet] isDoNotTouch]} {
        set parent [[$buffer findITerm A] getNet]
      }
    }
  }
  set best ""
  set tried {}
  set taps [lsort -unique [list $leaf $parent]]
  while {[llength $taps] > 0} {
    foreach tap $taps {
      lappend tried $tap
      $input disconnect
      $input connect $tap
      foreach size $sizes {
        $gate swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $pin] $clock slow]
        set edge [expr {max([get_property [get_pins $gate_pin] slew_max], [get_property [get_pins $pin] slew_max])}]
        set over [expr {$edge > $clock_edge_target}]
        if {$best eq "" || $over < [lindex $best 3]
            || ($over == [lindex $best 3] && abs($arrival - $target) < abs([lindex $best 2] - $target))} {
          set best [list $tap $size $arrival $over $edge]
        }
      }
    }
    set taps {}
    if {abs([lindex $best 2] - $target) > 8.0 && [llength $tried] <= 2} {
      set taps [nearby_leaves $gate $clock 40.0 4 $tried]
    }
  }
  lassign $best tap size arrival over edge
  $input disconnect
  $input connect $tap
  $gate swapMaster [[ord::get_db] findMaster $size]
  set delay ""
  if {$arrival < $target - 8.0} {
    lassign [$gate getLocation] x y
    set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $gate_pin] \
      -buffer_name memory_clock_delay_[incr memory_delays] -net_name memory_clock_delay_$memory_delays \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set best [list $delay BUFx2_ASAP7_75t_L $size $arrival $over $edge]
    foreach buffer_size {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R} {
      $delay swapMaster [[ord::get_db] findMaster $buffer_size]
      foreach size $sizes {
        $gate swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $pin] $clock slow]
        set edge [expr {max([get_property [get_pins $gate_pin] slew_max], [get_property [get_pins $pin] slew_max])}]
        set over [expr {$edge > $clock_edge_target}]
        if {$over < [lindex $best 4] || ($over == [lindex $best 4] && abs($arrival - $target) < abs([lindex $best 3] - $target))} {
          set best [list $delay $buffer_size $size $arrival $over $edge]
        }
      }
    }
    lassign $best delay buffer_size size arrival over edge
    $delay swapMaster [[ord::get_db] findMaster $buffer_size]
    $gate swapMaster [[ord::get_db] findMaster $size]
    set delay " behind $buffer_size"
  }
  puts [format "clock tree: %s as %s on %s%s, %.1f ps against %.1f, edge %.1f ps" [$gate getName] $size [$tap getName] \
    $delay $arrival $target $edge]
}
estimate_parasitics -placement
detailed_placement

# scan chains by the leaves of the tree
source $flow/scan_order.tcl
order_scan_chains [expr {$clk_chains + $ring_chains}] $sync_flops

# budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
report_stage_timing cts_built

# setup at SS, then hold at FF with both corners and both modes loaded
repair_timing -setup -setup_margin 10 -repair_tns 100
# A hold margin under 0 stops the repair from padding ends that already meet hold, for coupling that sign-off does
# not count. The margin of 4 ps is kept end by end in the ECO rounds.
repair_timing -hold -hold_margin -0.01
# delay cells on long wires can break the slew limit, which hold repair does not watch
repair_design -slew_margin 5
detailed_placement
check_placement -verbose
global_connect
check_supplies legal

estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
