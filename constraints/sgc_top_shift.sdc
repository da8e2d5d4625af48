set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
# scan_en stays free, so shift and capture are both timed; test_mode puts the reset synchronizers under pin control
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# scan control and resets
set_input_delay {*}$core -max 4000 [get_ports {scan_en rst_n}]
set_input_delay {*}$core -min 0 [get_ports {scan_en rst_n}]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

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
set_input_delay {*}$core -max 4000 [get_ports $core_chains_in]
set_input_delay {*}$core -min 0 [get_ports $core_chains_in]
set_input_delay {*}$ring -max 4000 [get_ports $ring_chains_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_chains_in]
set_output_delay {*}$core -max 4000 [get_ports $core_chains_out]
set_output_delay {*}$core -min 0 [get_ports $core_chains_out]
set_output_delay {*}$ring -max 4000 [get_ports $ring_chains_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_chains_out]

# functional ports, held to the shift clock
set_input_delay {*}$core -max 4000 [get_ports {in_data[*] in_valid out_ready}]
set_input_delay {*}$core -min 0 [get_ports {in_data[*] in_valid out_ready}]
set_output_delay {*}$core -max 4000 [get_ports {in_ready out_data[*] out_valid}]
set_output_delay {*}$core -min 0 [get_ports {in_ready out_data[*] out_valid}]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# crossings between clk and ring_clk
# the partitions' timing models have pins on both clocks, so the bounds start at the top's own registers alone
set core_registers [get_cells -filter "ref_name != sgc_lane && ref_name != sgc_codec" [all_registers -clock clk]]
set ring_registers [get_cells -filter "ref_name != sgc_lane && ref_name != sgc_codec" [all_registers -clock ring_clk]]
# the clocks are asynchronous in capture as well, and every path between their registers ends in a synchronizer or in a
# handshake register that a synchronized request enables, so bound each path to one core period and leave hold out
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks clk]
