read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set_dont_use $::env(DONT_USE_CELLS)
