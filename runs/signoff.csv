name,figure,value
bte_base,bench_lanes,4
bte_base,bench_stage_b_cycles,84
bte_base,bench_stage_c1_cycles,56
bte_base,bench_stage_c2_cycles,32
bte_base,bench_update_cycles,114.94
bte_base,cell_area_um2,1.12909e+06
bte_base,core_area_um2,3.16395e+06
bte_base,die_area_um2,3.24316e+06
bte_base,excepted_endpoints,4894
bte_base,exceptions,6
bte_base,hold_slack_ns,0.04208
bte_base,max_delays_ns,6.982
bte_base,period_ns,6.982
bte_base,power_mw,89.4429
bte_base,setup_slack_ns,0.309482
bte_base,synth_cells,62396
bte_base,timed_endpoints,37514
bte_base,update_lane_cycles,459.76
bte_base,wire_length_um,4.19869e+06
bte_final,bench_lanes,4
bte_final,bench_stage_b_cycles,84
bte_final,bench_stage_c1_cycles,56
bte_final,bench_stage_c2_cycles,32
bte_final,bench_update_cycles,114.94
bte_final,cell_area_um2,1.21551e+06
bte_final,core_area_um2,3.16395e+06
bte_final,die_area_um2,3.24316e+06
bte_final,excepted_endpoints,5954
bte_final,exceptions,6
bte_final,hold_slack_ns,0.051304
bte_final,max_delays_ns,6.982
bte_final,period_ns,6.982
bte_final,power_mw,92.7142
bte_final,setup_slack_ns,0.105953
bte_final,synth_cells,67563
bte_final,timed_endpoints,40222
bte_final,update_lane_cycles,459.76
bte_final,wire_length_um,4.7098e+06
