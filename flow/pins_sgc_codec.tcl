source $flow/south_edge.tcl

# streams, resets and test under the top's own pins; the codec's scan slice starts at scan_offset
set placed {}
set scan_last [expr {$scan_offset + $ring_chains + $clk_chains - 1}]
foreach {slot x} [south_slots] {
  set pin $slot
  if {[regexp {^(scan_in|scan_out)\[(\d+)\]$} $slot -> bus bit]} {
    if {$bit < $scan_offset || $bit > $scan_last} {
      continue
    }
    set pin "$bus\[[expr {$bit - $scan_offset}]\]"
  }
  if {[regexp {^(in_|out_|rst_n|ring_rst_n|scan_)} $pin] || $pin eq "test_mode"} {
    place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$x - $origin_x}] 0] -pin_size {0.024 0.4} \
      -force_to_die_boundary
    lappend placed $pin
  }
}

# block buses, ring and clocks on the north edge toward the hub, decoder west and encoder east
set north {}
foreach name {ring_in ring_out dec_valid dec_ready dec_kind dec_op dec_slot dec_scale dec_count dec_beat dec_data
              clk ring_clk enc_valid enc_kind enc_slot enc_scale enc_beat enc_data enc_credit} {
  lappend north {*}[port_bits $name]
}
set track_pitch 0.048
set track_offset 0.012
set span [expr {([llength $north] - 1) * $pin_pitch}]
set x [expr {$track_offset + round(($die_width - $span) / 2.0 / $track_pitch) * $track_pitch}]
foreach pin $north {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

if {[llength $placed] + [llength $north] != [llength [get_ports *]]} {
  error "codec pins: placed [expr {[llength $placed] + [llength $north]}] of [llength [get_ports *]] ports"
}
