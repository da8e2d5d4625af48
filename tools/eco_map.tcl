set source $::env(ECO_MAP_SOURCE)
set out $::env(ECO_MAP_OUT)
set allowed [split [string trim [read [open $::env(ECO_MAP_CELLS)]]] "\n"]

set_thread_count $::env(SYNTH_THREADS)

# the slow corner in three thresholds, as the release's synthesis reads it
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# only the cells of the free spares
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $allowed [get_name $cell]] < 0} {
    lappend barred $cell
  }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top eco_patch $source
# with the arrival of each input the patch is built for speed, so that a late value meets its last gate
if {[info exists ::env(ECO_MAP_SDC)] && $::env(ECO_MAP_SDC) ne ""} {
  read_sdc $::env(ECO_MAP_SDC)
  synthesize -effort high -goal speed
} else {
  synthesize -effort high -goal area
}
report_cell_usage
write_netlist -flat $out
