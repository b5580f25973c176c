name,figure,value
fsched,bench_credit_return_cycles,3
fsched,bench_dequeues_per_cycle,16
fsched,bench_fairness_ratio_input,16.347
fsched,bench_fairness_ratio_output,16.747
fsched,bench_grants_per_cycle,16
fsched,bench_permutation_dequeues_per_cycle,0.7275
fsched,bench_permutation_grants_per_cycle,0.7275
fsched,bench_ready_drop_dequeues_per_cycle,0.875
fsched,bench_ready_drop_grants_per_cycle,0.875
fsched,bench_req_to_grant_cycles,5
fsched,cell_area_um2,4969.65
fsched,core_area_um2,118622
fsched,die_area_um2,120196
fsched,excepted_endpoints,8
fsched,exceptions,8
fsched,hold_slack_ns,0.008586
fsched,max_delays_ns,1.25
fsched,period_ns,1.25
fsched,power_mw,71.257
fsched,setup_slack_ns,0.057486
fsched,synth_cells,14334
fsched,timed_endpoints,24114
fsched,wire_length_um,788682
fsched_tile,bench_credit_return_cycles,3
fsched_tile,bench_dequeues_per_cycle,16
fsched_tile,bench_fairness_ratio_input,16.347
fsched_tile,bench_fairness_ratio_output,16.747
fsched_tile,bench_grants_per_cycle,16
fsched_tile,bench_permutation_dequeues_per_cycle,0.7275
fsched_tile,bench_permutation_grants_per_cycle,0.7275
fsched_tile,bench_ready_drop_dequeues_per_cycle,0.875
fsched_tile,bench_ready_drop_grants_per_cycle,0.875
fsched_tile,bench_req_to_grant_cycles,5
fsched_tile,cell_area_um2,5751.62
fsched_tile,core_area_um2,10306.3
fsched_tile,die_area_um2,10749.5
fsched_tile,excepted_endpoints,0
fsched_tile,exceptions,2
fsched_tile,hold_slack_ns,0.015064
fsched_tile,period_ns,1.25
fsched_tile,power_mw,5.62103
fsched_tile,setup_slack_ns,0.050242
fsched_tile,synth_cells,40725
fsched_tile,timed_endpoints,20982
fsched_tile,wire_length_um,195615
