set accumulators [find_macros_of fakeram7_64x256]
set residuals [find_macros_of fakeram_256x64]
if {[llength $accumulators] != 4 || [llength $residuals] != 2} {
  error "lane macros: found [llength $accumulators] accumulator and [llength $residuals] residual macros, expected 4 and 2"
}

set db [ord::get_db]
set acc_width [ord::dbu_to_microns [[$db findMaster fakeram7_64x256] getWidth]]
set acc_height [ord::dbu_to_microns [[$db findMaster fakeram7_64x256] getHeight]]
set residual_height [ord::dbu_to_microns [[$db findMaster fakeram_256x64] getHeight]]
set core [[ord::get_db_block] getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set south [track_up [ord::dbu_to_microns [$core yMin]]]

# stacked macros keep four rows apart, because each upper macro has a pin 0.06 um above its bottom edge
# that the router cannot reach while the lower macro abuts it
set stack_gap 1.08
set acc_upper [track_up [expr {$south + $acc_height + $stack_gap}]]
set residual_upper [track_up [expr {$south + $residual_height + $stack_gap}]]

# words 0 and 1 against the west edge, pins east
place_macro -macro_name [lindex $accumulators 0] -location [list $west $south] -orientation MY
place_macro -macro_name [lindex $accumulators 1] -location [list $west $acc_upper] -orientation MY

# words 2 and 3 across the datapath channel, pins west
set second_stack [expr {$west + $acc_width + $datapath_channel}]
place_macro -macro_name [lindex $accumulators 2] -location [list $second_stack $south] -orientation R0
place_macro -macro_name [lindex $accumulators 3] -location [list $second_stack $acc_upper] -orientation R0

# residual macros back to back with words 2 and 3, pins toward the port edge
set residual_x [expr {$second_stack + $acc_width}]
place_macro -macro_name [lindex $residuals 0] -location [list $residual_x $south] -orientation MY
place_macro -macro_name [lindex $residuals 1] -location [list $residual_x $residual_upper] -orientation MY
