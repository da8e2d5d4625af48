set skid [find_macros_of fakeregfile_64x64]
if {[llength $skid] != 4} {
  error "codec macros: found [llength $skid] skid buffer macros, expected 4"
}

set master [[ord::get_db] findMaster fakeregfile_64x64]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set core [[ord::get_db_block] getCoreArea]
set east [ord::dbu_to_microns [$core xMax]]
set south [track_up [expr {[ord::dbu_to_microns [$core yMin]] + $skid_lift}]]
# stacked macros keep four rows apart, because abutting register files break the M4 spacing along their seam
set north [track_up [expr {$south + $height + 1.08}]]

# two pairs in the south-east corner above the egress pins and the output flops; each pair faces
# across a channel wide enough for tapped rows, pins toward the skid buffer logic
set west_column [expr {$east - 2 * $width - $skid_channel}]
set east_column [expr {$east - $width}]
place_macro -macro_name [lindex $skid 0] -location [list $west_column $south] -orientation MY
place_macro -macro_name [lindex $skid 1] -location [list $east_column $south] -orientation R0
place_macro -macro_name [lindex $skid 2] -location [list $west_column $north] -orientation MY
place_macro -macro_name [lindex $skid 3] -location [list $east_column $north] -orientation R0
