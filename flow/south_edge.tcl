# the transport engine's bit order along the top's south edge, west to east, each bus in ascending bits
set south_order {
  in_data 256 in_valid 1 in_ready 1
  ring_in 16 clk 1 ring_clk 1 rst_n 1 ring_rst_n 1 scan_en 1 test_mode 1 scan_in 28 scan_out 28 ring_out 16
  out_data 256 out_valid 1 out_ready 1
}
set south_pitch 0.096

# first pin on an M5 track, with the 610 pins centred on the codec
set south_first 172.332

proc south_slots {} {
  global south_order south_pitch south_first
  set slots {}
  set x $south_first
  foreach {name width} $south_order {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend slots [expr {$width == 1 ? $name : "$name\[$bit\]"}] $x
      set x [expr {$x + $south_pitch}]
    }
  }
  return $slots
}
