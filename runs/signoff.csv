name,figure,value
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
