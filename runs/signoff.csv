name,figure,value
sgc_codec,bench_lane_coords_per_cycle,8
sgc_codec,bench_merged_coords_per_cycle,31.949
sgc_codec,cell_area_um2,4638.44
sgc_codec,core_area_um2,13331.7
sgc_codec,die_area_um2,13630.8
sgc_codec,excepted_endpoints,398
sgc_codec,exceptions,14
sgc_codec,hold_slack_ns,0.003288
sgc_codec,max_delays_ns,1.75
sgc_codec,period_ns,1
sgc_codec,power_mw,32.395
sgc_codec,setup_slack_ns,0.001922
sgc_codec,synth_cells,25902
sgc_codec,timed_endpoints,30738
sgc_codec,wire_length_um,224757
sgc_lane,bench_requant_latency_cycles,10
sgc_lane,bench_same_slot_stall_cycles,0
sgc_lane,cell_area_um2,4550.71
sgc_lane,core_area_um2,22007.9
sgc_lane,die_area_um2,22365.4
sgc_lane,excepted_endpoints,534
sgc_lane,exceptions,14
sgc_lane,hold_slack_ns,0.005881
sgc_lane,max_delays_ns,1.75
sgc_lane,period_ns,1
sgc_lane,power_mw,38.9023
sgc_lane,setup_slack_ns,0.018788
sgc_lane,synth_cells,24158
sgc_lane,timed_endpoints,34159
sgc_lane,wire_length_um,265149
