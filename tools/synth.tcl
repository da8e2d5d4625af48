set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sdc $::env(SYNTH_SDC)
set boxes $::env(SYNTH_BLACKBOXES)
set sources $::env(SYNTH_SOURCES)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds; the macros come last because the first library sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 and the set-reset flop have no scan twin, and the scan flops and clock gates are placed by the flow or the RTL alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# registers stay as written, so sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units keep their own module, so cells can be counted by unit
set_keep_hierarchy -all

set options [list -top $top]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -arrays $::env(SYNTH_ARRAYS) {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the registers' mean clock arrival, so the depth of the tree must not come off them.
set_clock_latency 0 [all_clocks]
# leave room for placement, wires and the scan flops
set_timing_derate -late 1.10

synthesize -effort high -unknowns keep -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

write_netlist -flat -paths $out/netlist.v
write_register_record -flat $out/registers.tsv
