name,figure,value
bte_base,bench_lanes,4
bte_base,bench_stage_b_cycles,84
bte_base,bench_stage_c1_cycles,56
bte_base,bench_stage_c2_cycles,32
bte_base,bench_update_cycles,114.94
bte_base,cell_area_um2,1.12419e+06
bte_base,core_area_um2,3.16395e+06
bte_base,die_area_um2,3.24316e+06
bte_base,excepted_endpoints,4894
bte_base,exceptions,6
bte_base,hold_slack_ns,0.053954
bte_base,max_delays_ns,6.982
bte_base,period_ns,6.982
bte_base,power_mw,89.1123
bte_base,setup_slack_ns,0.072927
bte_base,synth_cells,62396
bte_base,timed_endpoints,37514
bte_base,update_lane_cycles,459.76
bte_base,wire_length_um,4.34043e+06
