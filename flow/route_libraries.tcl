read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# both corners in one session, so that hold is repaired at FF while setup holds at SS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

set_dont_use $::env(DONT_USE_CELLS)
# the chains are stitched, so scan flops may now change drive and threshold
unset_dont_use [get_lib_cells {*/SDFHx*}]
# hold delay cells give the most delay for their area, and most hold repair is on the short scan paths
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7*}]
