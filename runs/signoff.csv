name,figure,value
bte_base,bench_lanes,4
bte_base,bench_stage_b_cycles,84
bte_base,bench_stage_c1_cycles,56
bte_base,bench_stage_c2_cycles,32
bte_base,bench_update_cycles,114.94
bte_base,cell_area_um2,1.16892e+06
bte_base,core_area_um2,3.16395e+06
bte_base,die_area_um2,3.24316e+06
bte_base,excepted_endpoints,5054
bte_base,exceptions,6
bte_base,hold_slack_ns,0.077376
bte_base,max_delays_ns,6.982
bte_base,period_ns,6.982
bte_base,power_mw,61.3215
bte_base,setup_slack_ns,0.117727
bte_base,synth_cells,64076
bte_base,timed_endpoints,37962
bte_base,update_lane_cycles,459.76
bte_base,wire_length_um,4.1297e+06
bte_base_eco1,bench_lanes,4
bte_base_eco1,bench_stage_b_cycles,84
bte_base_eco1,bench_stage_c1_cycles,56
bte_base_eco1,bench_stage_c2_cycles,32
bte_base_eco1,bench_update_cycles,114.94
bte_base_eco1,cell_area_um2,1.1623e+06
bte_base_eco1,core_area_um2,3.16395e+06
bte_base_eco1,die_area_um2,3.24316e+06
bte_base_eco1,excepted_endpoints,4988
bte_base_eco1,exceptions,6
bte_base_eco1,hold_slack_ns,0.060112
bte_base_eco1,max_delays_ns,6.982
bte_base_eco1,period_ns,6.982
bte_base_eco1,power_mw,61.3147
bte_base_eco1,setup_slack_ns,0.57738
bte_base_eco1,synth_cells,62778
bte_base_eco1,timed_endpoints,37768
bte_base_eco1,update_lane_cycles,459.76
bte_base_eco1,wire_length_um,4.14244e+06
bte_final,bench_lanes,4
bte_final,bench_stage_b_cycles,84
bte_final,bench_stage_c1_cycles,56
bte_final,bench_stage_c2_cycles,32
bte_final,bench_update_cycles,114.94
bte_final,cell_area_um2,1.23963e+06
bte_final,core_area_um2,3.16395e+06
bte_final,die_area_um2,3.24316e+06
bte_final,excepted_endpoints,6114
bte_final,exceptions,6
bte_final,hold_slack_ns,0.049506
bte_final,max_delays_ns,6.982
bte_final,period_ns,6.982
bte_final,power_mw,60.5427
bte_final,setup_slack_ns,0.093762
bte_final,synth_cells,67705
bte_final,timed_endpoints,40670
bte_final,update_lane_cycles,459.76
bte_final,wire_length_um,4.43994e+06
bte_final_eco1,bench_lanes,4
bte_final_eco1,bench_stage_b_cycles,84
bte_final_eco1,bench_stage_c1_cycles,56
bte_final_eco1,bench_stage_c2_cycles,32
bte_final_eco1,bench_update_cycles,114.94
bte_final_eco1,cell_area_um2,1.22933e+06
bte_final_eco1,core_area_um2,3.16395e+06
bte_final_eco1,die_area_um2,3.24316e+06
bte_final_eco1,excepted_endpoints,6048
bte_final_eco1,exceptions,6
bte_final_eco1,hold_slack_ns,0.05586
bte_final_eco1,max_delays_ns,6.982
bte_final_eco1,period_ns,6.982
bte_final_eco1,power_mw,60.9073
bte_final_eco1,setup_slack_ns,0.234167
bte_final_eco1,synth_cells,66617
bte_final_eco1,timed_endpoints,40476
bte_final_eco1,update_lane_cycles,459.76
bte_final_eco1,wire_length_um,4.53194e+06
