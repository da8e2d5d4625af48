set_units -time ps -capacitance fF

# core clock period in ps: set once for a build by make (CORE_PERIOD, 909 for the 1.1 GHz grade), and by each
# sign-off configuration's func mode for its own grade. there is no default, so that no run can take a grade unseen.
if {![info exists ::env(CORE_PERIOD)] || ![string is integer -strict $::env(CORE_PERIOD)]} {
  error "constraints: CORE_PERIOD (the core period in ps) is not set"
}
set core_period $::env(CORE_PERIOD)

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# clock edges
# a slow edge lengthens every stage of a tree, and 70 ps at every stage keeps the deepest path of the block
# inside its insertion limit. both clocks run on trees built alike, so both take the same limit in every mode.
set_max_transition 70 -clock_path [get_clocks clk]
set_max_transition 70 -clock_path [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the tracker's register file has a typical view only, so it takes the larger derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64}]

# mode
# functional mode holds the scan enables and the test bypass of the reset synchronizers off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ingress stream
set_input_delay {*}$core -max 400 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core -max 450 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# egress stream
set_output_delay {*}$core -max 450 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -min 0 [get_ports {out_data[*] out_valid}]
set_input_delay {*}$core -max 400 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# register ring
set_input_delay {*}$ring -max 2000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# scan chains, five a partition with the last on ring_clk, after the top's own two on clk and one on ring_clk
set ring_chains {2 7 12 17 22 27}
for {set bit 0} {$bit < 28} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_chains_in "scan_in\[$bit\]"
    lappend ring_chains_out "scan_out\[$bit\]"
  } else {
    lappend core_chains_in "scan_in\[$bit\]"
    lappend core_chains_out "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core -max 400 [get_ports $core_chains_in]
set_input_delay {*}$core -min 0 [get_ports $core_chains_in]
set_input_delay {*}$ring -max 400 [get_ports $ring_chains_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_chains_in]
set_output_delay {*}$core -max 450 [get_ports $core_chains_out]
set_output_delay {*}$core -min 0 [get_ports $core_chains_out]
set_output_delay {*}$ring -max 450 [get_ports $ring_chains_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_chains_out]

# scan ports in func
# with scan_en held low every scan flop takes its functional input, so scan_in reaches no register's state, and
# scan_out carries nothing that the function defines (the RTL ties it low). sign-off's proof of the final netlist
# against the RTL with scan_en at 0 shows the first. setup is therefore left out here, and timed in shift, while hold
# is kept so that the chains need no new repair between modes.
# the chains exist once the layout has stitched them, and the synthesized netlist has none to except
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]
if {[llength $scan_loads] > 0} {
  # no function reaches a register from scan_in with scan_en low
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # scan_out has no function with scan_en low
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# resets
# the reset pins are asynchronous, so their delay counts from the clock edge itself and not from the mean arrival of
# the tree, which would otherwise come out of the bounds below
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n feed two-flop synchronizers only, in the hub and in every partition, so bound the wire to the
# hub's synchronizers and to the partition pins and leave hold out. rst_n takes 400 ps here and 250 ps in each
# partition, so the core synchronizers of the block see one reset edge within 650 ps of each other and no two of them
# more than a clk cycle apart. ring_rst_n keeps 500 ps against the 5 ns ring period.
# the bounds end at the synchronizers because synthesis does not carry the case analysis of test_mode through their
# test bypass, and would otherwise size the whole reset tree to them.
set synchronizers [get_pins -hierarchical *meta*/D]
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n] \
  -to [concat $synchronizers [get_pins {u_codec/rst_n u_lane*/rst_n}]]
set_max_delay 500 -ignore_clock_latency -from [get_ports ring_rst_n] \
  -to [concat $synchronizers [get_pins {u_codec/ring_rst_n u_lane*/ring_rst_n}]]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# the partitions' timing models have pins on both clocks, so the bounds start at the top's own registers alone
set core_registers [get_cells -filter "ref_name != sgc_lane && ref_name != sgc_codec" [all_registers -clock clk]]
set ring_registers [get_cells -filter "ref_name != sgc_lane && ref_name != sgc_codec" [all_registers -clock ring_clk]]
# the clocks are asynchronous and every path between their registers ends in a synchronizer or in a handshake register
# that a synchronized request enables, so bound each path to one core period and leave hold out
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks clk]
