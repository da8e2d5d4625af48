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
# the register files have a typical view only, so they take the larger derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64}]

# mode
# functional mode holds the scan enables and the test bypass of the reset synchronizers off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
# the block buses give 30% of the core period to the partition and 70% to the top (doc/budgets.rst)
set bus_budget [expr {round(0.7 * $core_period)}]
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ingress stream
set_input_delay {*}$core -max 480 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core -min -10 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core -max 530 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# egress stream
set_output_delay {*}$core -max 530 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -min 0 [get_ports {out_data[*] out_valid}]
set_input_delay {*}$core -max 480 [get_ports out_ready]
set_input_delay {*}$core -min -10 [get_ports out_ready]

# decoded frames to the top
set decoded_out [get_ports -filter "direction == output" {dec_*}]
set_output_delay {*}$core -max $bus_budget $decoded_out
set_output_delay {*}$core -min 0 $decoded_out
set_input_delay {*}$core -max $bus_budget [get_ports dec_ready]
set_input_delay {*}$core -min -10 [get_ports dec_ready]

# blocks to encode from the top
set encode_in [get_ports -filter "direction == input" {enc_*}]
set_input_delay {*}$core -max $bus_budget $encode_in
set_input_delay {*}$core -min -10 $encode_in
set_output_delay {*}$core -max $bus_budget [get_ports {enc_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {enc_credit[*]}]

# register ring
set_input_delay {*}$ring -max 3000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min -10 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 3000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# scan chains, bits 3:0 on clk and bit 4 on ring_clk
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 750 $core_chains_in
set_input_delay {*}$core -min -10 $core_chains_in
set_input_delay {*}$ring -max 750 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min -10 [get_ports {scan_in[4]}]
set_output_delay {*}$core -max 800 $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set_output_delay {*}$ring -max 800 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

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
# rst_n and ring_rst_n feed two-flop synchronizers only, so bound the wire to their first flops and leave hold out.
# rst_n takes 250 ps of the 650 ps that the core synchronizers of the block may differ by, so that no two of them see
# one reset edge more than a clk cycle apart. ring_rst_n keeps 500 ps against the 5 ns ring period.
# the bounds end at the synchronizers because synthesis does not carry the case analysis of test_mode through their
# test bypass, and would otherwise size the whole reset tree to them.
set synchronizers [get_pins -hierarchical *meta*/D]
set_max_delay 250 -ignore_clock_latency -from [get_ports rst_n] -to $synchronizers
set_max_delay 500 -ignore_clock_latency -from [get_ports ring_rst_n] -to $synchronizers
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# the clocks are asynchronous and every path between their registers ends in a synchronizer or in a handshake register
# that a synchronized request enables, so bound each path to one core period and leave hold out
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks clk]
