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
fsched,cell_area_um2,5139.01
fsched,core_area_um2,118622
fsched,die_area_um2,120196
fsched,excepted_endpoints,8
fsched,exceptions,8
fsched,hold_slack_ns,0.008586
fsched,max_delays_ns,1.25
fsched,period_ns,1.25
fsched,power_mw,71.257
fsched,setup_slack_ns,0.057486
fsched,synth_cells,14379
fsched,timed_endpoints,24114
fsched,wire_length_um,788682
fsched_c3,bench_credit_return_cycles,3
fsched_c3,bench_dequeues_per_cycle,16
fsched_c3,bench_fairness_ratio_input,15.958
fsched_c3,bench_fairness_ratio_output,16.328
fsched_c3,bench_grants_per_cycle,16
fsched_c3,bench_permutation_dequeues_per_cycle,0.7275
fsched_c3,bench_permutation_grants_per_cycle,0.7275
fsched_c3,bench_ready_drop_dequeues_per_cycle,0.875
fsched_c3,bench_ready_drop_grants_per_cycle,0.875
fsched_c3,bench_req_to_grant_cycles,5
fsched_c3,cell_area_um2,5121.94
fsched_c3,core_area_um2,182774
fsched_c3,die_area_um2,184744
fsched_c3,excepted_endpoints,8
fsched_c3,exceptions,8
fsched_c3,hold_slack_ns,0.004455
fsched_c3,max_delays_ns,1.25
fsched_c3,period_ns,1.25
fsched_c3,power_mw,91.1924
fsched_c3,setup_slack_ns,0.06823
fsched_c3,synth_cells,14701
fsched_c3,timed_endpoints,24338
fsched_c3,wire_length_um,934949
fsched_c3_tile,bench_credit_return_cycles,3
fsched_c3_tile,bench_dequeues_per_cycle,16
fsched_c3_tile,bench_fairness_ratio_input,15.958
fsched_c3_tile,bench_fairness_ratio_output,16.328
fsched_c3_tile,bench_grants_per_cycle,16
fsched_c3_tile,bench_permutation_dequeues_per_cycle,0.7275
fsched_c3_tile,bench_permutation_grants_per_cycle,0.7275
fsched_c3_tile,bench_ready_drop_dequeues_per_cycle,0.875
fsched_c3_tile,bench_ready_drop_grants_per_cycle,0.875
fsched_c3_tile,bench_req_to_grant_cycles,5
fsched_c3_tile,cell_area_um2,9537.03
fsched_c3_tile,core_area_um2,17121.8
fsched_c3_tile,die_area_um2,17692
fsched_c3_tile,excepted_endpoints,0
fsched_c3_tile,exceptions,2
fsched_c3_tile,hold_slack_ns,0.015956
fsched_c3_tile,period_ns,1.25
fsched_c3_tile,power_mw,8.05764
fsched_c3_tile,setup_slack_ns,0.036167
fsched_c3_tile,synth_cells,69879
fsched_c3_tile,timed_endpoints,30618
fsched_c3_tile,wire_length_um,326563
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
fsched_tile,power_mw,5.64412
fsched_tile,setup_slack_ns,0.050242
fsched_tile,synth_cells,40725
fsched_tile,timed_endpoints,20982
fsched_tile,wire_length_um,195615
