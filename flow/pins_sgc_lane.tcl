# top to bottom: blocks in, ring, clocks and test, blocks out
set order {}
foreach name {li_valid li_ready li_kind li_op li_slot li_scale li_exp li_first li_last li_beat li_data
              ring_in clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in scan_out ring_out
              lo_valid lo_kind lo_slot lo_scale lo_beat lo_data} {
  lappend order {*}[port_bits $name]
}
if {[llength $order] != [llength [get_ports *]]} {
  error "pin order lists [llength $order] of [llength [get_ports *]] ports"
}
if {[llength $order] * $pin_pitch > $pin_span} {
  error "[llength $order] pins at $pin_pitch um do not fit in $pin_span um"
}

# pins sit on the layer's tracks, counted from the die origin
set track_pitch 0.048
set track_offset 0.012
set y [expr {$track_offset + floor(($die_height - 1.0 - $track_offset) / $track_pitch) * $track_pitch}]
foreach pin $order {
  place_pin -pin_name $pin -layer $pin_layer -location [list $die_width $y] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}
