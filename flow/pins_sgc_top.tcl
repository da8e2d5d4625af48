source $flow/south_edge.tcl

# every port on the south edge in the transport engine's order, straight under the codec's own pins
set placed 0
foreach {pin x} [south_slots] {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  incr placed
}
if {$placed != [llength [get_ports *]]} {
  error "top pins: the south order lists $placed of [llength [get_ports *]] ports"
}
