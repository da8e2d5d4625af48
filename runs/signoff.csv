name,figure,value
sgc_codec,bench_lane_coords_per_cycle,8
sgc_codec,bench_merged_coords_per_cycle,31.949
sgc_codec,cell_area_um2,4443.58
sgc_codec,core_area_um2,11762.2
sgc_codec,die_area_um2,12032.8
sgc_codec,excepted_endpoints,408
sgc_codec,exceptions,16
sgc_codec,hold_slack_ns,0.002511
sgc_codec,max_delays_ns,1.75
sgc_codec,period_ns,1
sgc_codec,power_mw,11.3689
sgc_codec,setup_slack_ns,0.041399
sgc_codec,synth_cells,25957
sgc_codec,timed_endpoints,30752
sgc_codec,wire_length_um,214721
sgc_codec_1g1,bench_lane_coords_per_cycle,8
sgc_codec_1g1,bench_merged_coords_per_cycle,31.949
sgc_codec_1g1,cell_area_um2,4443.58
sgc_codec_1g1,core_area_um2,11762.2
sgc_codec_1g1,die_area_um2,12032.8
sgc_codec_1g1,excepted_endpoints,408
sgc_codec_1g1,exceptions,16
sgc_codec_1g1,hold_slack_ns,0.002511
sgc_codec_1g1,max_delays_ns,2.659
sgc_codec_1g1,period_ns,0.909
sgc_codec_1g1,power_mw,11.9158
sgc_codec_1g1,setup_slack_ns,0.014399
sgc_codec_1g1,synth_cells,25957
sgc_codec_1g1,timed_endpoints,30752
sgc_codec_1g1,wire_length_um,214721
sgc_codec_eco,bench_lane_coords_per_cycle,8
sgc_codec_eco,bench_merged_coords_per_cycle,31.949
sgc_codec_eco,cell_area_um2,4437.73
sgc_codec_eco,core_area_um2,11762.2
sgc_codec_eco,die_area_um2,12032.8
sgc_codec_eco,excepted_endpoints,408
sgc_codec_eco,exceptions,16
sgc_codec_eco,hold_slack_ns,0.001762
sgc_codec_eco,max_delays_ns,1.75
sgc_codec_eco,period_ns,1
sgc_codec_eco,power_mw,11.4797
sgc_codec_eco,setup_slack_ns,0.034421
sgc_codec_eco,synth_cells,25923
sgc_codec_eco,timed_endpoints,30752
sgc_codec_eco,wire_length_um,215744
sgc_codec_eco_1g1,bench_lane_coords_per_cycle,8
sgc_codec_eco_1g1,bench_merged_coords_per_cycle,31.949
sgc_codec_eco_1g1,cell_area_um2,4437.73
sgc_codec_eco_1g1,core_area_um2,11762.2
sgc_codec_eco_1g1,die_area_um2,12032.8
sgc_codec_eco_1g1,excepted_endpoints,408
sgc_codec_eco_1g1,exceptions,16
sgc_codec_eco_1g1,hold_slack_ns,0.001762
sgc_codec_eco_1g1,max_delays_ns,2.659
sgc_codec_eco_1g1,period_ns,0.909
sgc_codec_eco_1g1,power_mw,12.0352
sgc_codec_eco_1g1,setup_slack_ns,0.007421
sgc_codec_eco_1g1,synth_cells,25923
sgc_codec_eco_1g1,timed_endpoints,30752
sgc_codec_eco_1g1,wire_length_um,215744
sgc_lane,bench_requant_latency_cycles,10
sgc_lane,bench_same_slot_stall_cycles,0
sgc_lane,cell_area_um2,4257.97
sgc_lane,core_area_um2,22007.9
sgc_lane,die_area_um2,22365.4
sgc_lane,excepted_endpoints,548
sgc_lane,exceptions,16
sgc_lane,hold_slack_ns,0.003654
sgc_lane,max_delays_ns,1.75
sgc_lane,period_ns,1
sgc_lane,power_mw,27.1803
sgc_lane,setup_slack_ns,0.039672
sgc_lane,synth_cells,24304
sgc_lane,timed_endpoints,34197
sgc_lane,wire_length_um,277463
sgc_lane_1g1,bench_requant_latency_cycles,10
sgc_lane_1g1,bench_same_slot_stall_cycles,0
sgc_lane_1g1,cell_area_um2,4257.97
sgc_lane_1g1,core_area_um2,22007.9
sgc_lane_1g1,die_area_um2,22365.4
sgc_lane_1g1,excepted_endpoints,548
sgc_lane_1g1,exceptions,16
sgc_lane_1g1,hold_slack_ns,0.003654
sgc_lane_1g1,max_delays_ns,2.659
sgc_lane_1g1,period_ns,0.909
sgc_lane_1g1,power_mw,28.0979
sgc_lane_1g1,setup_slack_ns,0.012672
sgc_lane_1g1,synth_cells,24304
sgc_lane_1g1,timed_endpoints,34197
sgc_lane_1g1,wire_length_um,277463
sgc_lane_eco,bench_requant_latency_cycles,10
sgc_lane_eco,bench_same_slot_stall_cycles,0
sgc_lane_eco,cell_area_um2,4274.72
sgc_lane_eco,core_area_um2,22007.9
sgc_lane_eco,die_area_um2,22365.4
sgc_lane_eco,excepted_endpoints,544
sgc_lane_eco,exceptions,16
sgc_lane_eco,hold_slack_ns,0.002495
sgc_lane_eco,max_delays_ns,1.75
sgc_lane_eco,period_ns,1
sgc_lane_eco,power_mw,27.1318
sgc_lane_eco,setup_slack_ns,0.034776
sgc_lane_eco,synth_cells,24341
sgc_lane_eco,timed_endpoints,34169
sgc_lane_eco,wire_length_um,277663
sgc_lane_eco_1g1,bench_requant_latency_cycles,10
sgc_lane_eco_1g1,bench_same_slot_stall_cycles,0
sgc_lane_eco_1g1,cell_area_um2,4274.72
sgc_lane_eco_1g1,core_area_um2,22007.9
sgc_lane_eco_1g1,die_area_um2,22365.4
sgc_lane_eco_1g1,excepted_endpoints,544
sgc_lane_eco_1g1,exceptions,16
sgc_lane_eco_1g1,hold_slack_ns,0.002495
sgc_lane_eco_1g1,max_delays_ns,2.659
sgc_lane_eco_1g1,period_ns,0.909
sgc_lane_eco_1g1,power_mw,28.0461
sgc_lane_eco_1g1,setup_slack_ns,0.007776
sgc_lane_eco_1g1,synth_cells,24341
sgc_lane_eco_1g1,timed_endpoints,34169
sgc_lane_eco_1g1,wire_length_um,277663
sgc_top,bench_lane_coords_per_cycle,8
sgc_top,bench_merged_coords_per_cycle,31.949
sgc_top,cell_area_um2,2748.94
sgc_top,core_area_um2,121156
sgc_top,die_area_um2,121928
sgc_top,excepted_endpoints,782
sgc_top,exceptions,16
sgc_top,hold_slack_ns,0.002384
sgc_top,max_delays_ns,1.9
sgc_top,merge_rate,0.998406
sgc_top,period_ns,1
sgc_top,power_mw,127.044
sgc_top,setup_slack_ns,0.001869
sgc_top,synth_cells,11947
sgc_top,timed_endpoints,26587
sgc_top,wire_length_um,249480
sgc_top_1g1,bench_lane_coords_per_cycle,8
sgc_top_1g1,bench_merged_coords_per_cycle,31.949
sgc_top_1g1,cell_area_um2,2748.94
sgc_top_1g1,core_area_um2,121156
sgc_top_1g1,die_area_um2,121928
sgc_top_1g1,excepted_endpoints,782
sgc_top_1g1,exceptions,16
sgc_top_1g1,hold_slack_ns,0.002384
sgc_top_1g1,max_delays_ns,2.809
sgc_top_1g1,merge_rate,0.998406
sgc_top_1g1,period_ns,0.909
sgc_top_1g1,power_mw,131.625
sgc_top_1g1,setup_slack_ns,0.001869
sgc_top_1g1,synth_cells,11947
sgc_top_1g1,timed_endpoints,26587
sgc_top_1g1,wire_length_um,249480
sgc_top_rebuilt,bench_lane_coords_per_cycle,8
sgc_top_rebuilt,bench_merged_coords_per_cycle,31.949
sgc_top_rebuilt,cell_area_um2,2762.08
sgc_top_rebuilt,core_area_um2,121156
sgc_top_rebuilt,die_area_um2,121928
sgc_top_rebuilt,excepted_endpoints,780
sgc_top_rebuilt,exceptions,16
sgc_top_rebuilt,hold_slack_ns,0.001753
sgc_top_rebuilt,max_delays_ns,1.9
sgc_top_rebuilt,merge_rate,0.998406
sgc_top_rebuilt,period_ns,1
sgc_top_rebuilt,power_mw,126.93
sgc_top_rebuilt,setup_slack_ns,0.072703
sgc_top_rebuilt,synth_cells,11920
sgc_top_rebuilt,timed_endpoints,26572
sgc_top_rebuilt,wire_length_um,241776
sgc_top_rebuilt_1g1,bench_lane_coords_per_cycle,8
sgc_top_rebuilt_1g1,bench_merged_coords_per_cycle,31.949
sgc_top_rebuilt_1g1,cell_area_um2,2762.08
sgc_top_rebuilt_1g1,core_area_um2,121156
sgc_top_rebuilt_1g1,die_area_um2,121928
sgc_top_rebuilt_1g1,excepted_endpoints,780
sgc_top_rebuilt_1g1,exceptions,16
sgc_top_rebuilt_1g1,hold_slack_ns,0.001753
sgc_top_rebuilt_1g1,max_delays_ns,2.809
sgc_top_rebuilt_1g1,merge_rate,0.998406
sgc_top_rebuilt_1g1,period_ns,0.909
sgc_top_rebuilt_1g1,power_mw,131.504
sgc_top_rebuilt_1g1,setup_slack_ns,0.022599
sgc_top_rebuilt_1g1,synth_cells,11920
sgc_top_rebuilt_1g1,timed_endpoints,26572
sgc_top_rebuilt_1g1,wire_length_um,241776
