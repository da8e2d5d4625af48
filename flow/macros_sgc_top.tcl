set lanes [find_macros_of sgc_lane]
set codec [find_macros_of sgc_codec]
set tracker [find_macros_of fakeregfile_128x64]
if {[llength $lanes] != 4 || [llength $codec] != 1 || [llength $tracker] != 1} {
  error "top macros: found [llength $lanes] lanes, [llength $codec] codec and [llength $tracker] tracker macros"
}

set db [ord::get_db]
set lane_width [ord::dbu_to_microns [[$db findMaster sgc_lane] getWidth]]
set lane_height [ord::dbu_to_microns [[$db findMaster sgc_lane] getHeight]]
set codec_width [ord::dbu_to_microns [[$db findMaster sgc_codec] getWidth]]
set codec_height [ord::dbu_to_microns [[$db findMaster sgc_codec] getHeight]]
set tracker_width [ord::dbu_to_microns [[$db findMaster fakeregfile_128x64] getWidth]]
set tracker_height [ord::dbu_to_microns [[$db findMaster fakeregfile_128x64] getHeight]]
if {abs(2 * $lane_width + 2 * $channel + $codec_width - $die_width) > 1e-3} {
  error "top macros: lanes, channels and codec do not add up to the die width"
}

# the east column ends on the die edge, which is off the site grid, so blocks are placed as they are
proc place_block {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# lanes 0 and 1 in the west column, lanes 3 and 2 mirrored in the east column, ports toward the middle
set east_column [expr {$die_width - $lane_width}]
set north_row [expr {$lane_height + $channel}]
place_block [lindex $lanes 0] 0 0 R0
place_block [lindex $lanes 1] 0 $north_row R0
place_block [lindex $lanes 2] $east_column $north_row MY
place_block [lindex $lanes 3] $east_column 0 MY

# codec above the south channel, the hub above it across another channel
set middle [expr {$lane_width + $channel}]
place_block [lindex $codec 0] $middle $channel R0

# tracker against the north edge in the middle of the hub
set tracker_x [expr {$middle + ($codec_width - $tracker_width) / 2.0}]
place_block [lindex $tracker 0] $tracker_x [expr {$die_height - $tracker_height}] R0
