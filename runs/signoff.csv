name,figure,value
rcm_slice,bench_cycles,3000
rcm_slice,bench_hit_events_per_kcycle,1000
rcm_slice,bench_miss_fetch_cycles,10
rcm_slice,bench_swaps_per_kcycle,547
rcm_slice,bench_workload_end_ns,7769
rcm_slice,bench_workload_start_ns,5267
rcm_slice,cell_area_um2,6541.52
rcm_slice,core_area_um2,17218.7
rcm_slice,die_area_um2,17790.2
rcm_slice,excepted_endpoints,0
rcm_slice,exceptions,5
rcm_slice,hold_slack_ns,0.008141
rcm_slice,period_ns,0.833
rcm_slice,power_mw,40.5796
rcm_slice,setup_slack_ns,0.029604
rcm_slice,synth_cells,32891
rcm_slice,timed_endpoints,63684
rcm_slice,wire_length_um,295881
rcm_slice_1400,bench_cycles,3000
rcm_slice_1400,bench_hit_events_per_kcycle,1000
rcm_slice_1400,bench_miss_fetch_cycles,10
rcm_slice_1400,bench_swaps_per_kcycle,547
rcm_slice_1400,bench_workload_end_ns,6657
rcm_slice_1400,bench_workload_start_ns,4515
rcm_slice_1400,cell_area_um2,6557.12
rcm_slice_1400,core_area_um2,17218.7
rcm_slice_1400,die_area_um2,17790.2
rcm_slice_1400,excepted_endpoints,0
rcm_slice_1400,exceptions,5
rcm_slice_1400,hold_slack_ns,0.008671
rcm_slice_1400,period_ns,0.714
rcm_slice_1400,power_mw,47.4256
rcm_slice_1400,setup_slack_ns,0.011072
rcm_slice_1400,synth_cells,32725
rcm_slice_1400,timed_endpoints,63696
rcm_slice_1400,wire_length_um,298399
rcm_slice_a0,bench_cycles,3000
rcm_slice_a0,bench_hit_events_per_kcycle,1000
rcm_slice_a0,bench_miss_fetch_cycles,10
rcm_slice_a0,bench_swaps_per_kcycle,547
rcm_slice_a0,bench_workload_end_ns,7769
rcm_slice_a0,bench_workload_start_ns,5267
rcm_slice_a0,cell_area_um2,6556.42
rcm_slice_a0,core_area_um2,17218.7
rcm_slice_a0,die_area_um2,17790.2
rcm_slice_a0,excepted_endpoints,0
rcm_slice_a0,exceptions,5
rcm_slice_a0,hold_slack_ns,0.007193
rcm_slice_a0,period_ns,0.833
rcm_slice_a0,power_mw,40.1371
rcm_slice_a0,setup_slack_ns,0.026079
rcm_slice_a0,synth_cells,32891
rcm_slice_a0,timed_endpoints,63684
rcm_slice_a0,wire_length_um,297587
rcm_slice_b0,bench_cycles,3000
rcm_slice_b0,bench_hit_events_per_kcycle,1000
rcm_slice_b0,bench_miss_fetch_cycles,10
rcm_slice_b0,bench_swaps_per_kcycle,547
rcm_slice_b0,bench_workload_end_ns,7769
rcm_slice_b0,bench_workload_start_ns,5267
rcm_slice_b0,cell_area_um2,6462.93
rcm_slice_b0,core_area_um2,17218.7
rcm_slice_b0,die_area_um2,17790.2
rcm_slice_b0,excepted_endpoints,0
rcm_slice_b0,exceptions,5
rcm_slice_b0,hold_slack_ns,0.008875
rcm_slice_b0,period_ns,0.833
rcm_slice_b0,power_mw,40.1423
rcm_slice_b0,setup_slack_ns,0.047139
rcm_slice_b0,synth_cells,31684
rcm_slice_b0,timed_endpoints,63696
rcm_slice_b0,wire_length_um,294719
rcm_top,bench_cycles,3000
rcm_top,bench_hit_events_per_kcycle,1000
rcm_top,bench_miss_fetch_cycles,10
rcm_top,bench_swaps_per_kcycle,547
rcm_top,bench_workload_end_ns,7769
rcm_top,bench_workload_start_ns,5267
rcm_top,cell_area_um2,7426.73
rcm_top,core_area_um2,32332.5
rcm_top,die_area_um2,202341
rcm_top,excepted_endpoints,38
rcm_top,exceptions,16
rcm_top,hold_slack_ns,0.007818
rcm_top,max_delays_ns,12.499
rcm_top,period_ns,0.833
rcm_top,power_mw,331.945
rcm_top,setup_slack_ns,0.028117
rcm_top,synth_cells,30636
rcm_top,timed_endpoints,92438
rcm_top,wire_length_um,794714
rcm_top_1400,bench_cycles,3000
rcm_top_1400,bench_hit_events_per_kcycle,1000
rcm_top_1400,bench_miss_fetch_cycles,10
rcm_top_1400,bench_swaps_per_kcycle,547
rcm_top_1400,bench_workload_end_ns,6657
rcm_top_1400,bench_workload_start_ns,4515
rcm_top_1400,cell_area_um2,7495.33
rcm_top_1400,core_area_um2,32332.5
rcm_top_1400,die_area_um2,202341
rcm_top_1400,excepted_endpoints,15442
rcm_top_1400,exceptions,16
rcm_top_1400,hold_slack_ns,0.003267
rcm_top_1400,max_delays_ns,12.142
rcm_top_1400,period_ns,0.714
rcm_top_1400,power_mw,388.347
rcm_top_1400,setup_slack_ns,0.022076
rcm_top_1400,synth_cells,30835
rcm_top_1400,timed_endpoints,92599
rcm_top_1400,wire_length_um,798067
rcm_top_a0,bench_cycles,3000
rcm_top_a0,bench_hit_events_per_kcycle,1000
rcm_top_a0,bench_miss_fetch_cycles,10
rcm_top_a0,bench_swaps_per_kcycle,547
rcm_top_a0,bench_workload_end_ns,7769
rcm_top_a0,bench_workload_start_ns,5267
rcm_top_a0,cell_area_um2,7534.73
rcm_top_a0,core_area_um2,32332.5
rcm_top_a0,die_area_um2,202341
rcm_top_a0,excepted_endpoints,15438
rcm_top_a0,exceptions,16
rcm_top_a0,hold_slack_ns,0.008394
rcm_top_a0,max_delays_ns,12.499
rcm_top_a0,period_ns,0.833
rcm_top_a0,power_mw,328.615
rcm_top_a0,setup_slack_ns,0.032127
rcm_top_a0,synth_cells,30575
rcm_top_a0,timed_endpoints,92428
rcm_top_a0,wire_length_um,798188
rcm_top_a1,bench_cycles,3000
rcm_top_a1,bench_hit_events_per_kcycle,1000
rcm_top_a1,bench_miss_fetch_cycles,10
rcm_top_a1,bench_swaps_per_kcycle,547
rcm_top_a1,bench_workload_end_ns,7769
rcm_top_a1,bench_workload_start_ns,5267
rcm_top_a1,cell_area_um2,7534.73
rcm_top_a1,core_area_um2,32332.5
rcm_top_a1,die_area_um2,202341
rcm_top_a1,excepted_endpoints,42506
rcm_top_a1,exceptions,22
rcm_top_a1,hold_slack_ns,0.007512
rcm_top_a1,max_delays_ns,49.9147
rcm_top_a1,multicycles,3
rcm_top_a1,period_ns,0.833
rcm_top_a1,power_mw,328.618
rcm_top_a1,setup_slack_ns,0.031819
rcm_top_a1,synth_cells,30284
rcm_top_a1,timed_endpoints,92583
rcm_top_a1,wire_length_um,800126
rcm_top_b0,bench_cycles,3000
rcm_top_b0,bench_hit_events_per_kcycle,1000
rcm_top_b0,bench_miss_fetch_cycles,10
rcm_top_b0,bench_swaps_per_kcycle,547
rcm_top_b0,bench_workload_end_ns,7769
rcm_top_b0,bench_workload_start_ns,5267
rcm_top_b0,cell_area_um2,7982
rcm_top_b0,core_area_um2,32332.5
rcm_top_b0,die_area_um2,202341
rcm_top_b0,excepted_endpoints,27234
rcm_top_b0,exceptions,20
rcm_top_b0,hold_slack_ns,0.005018
rcm_top_b0,max_delays_ns,49.9147
rcm_top_b0,period_ns,0.833
rcm_top_b0,power_mw,328.922
rcm_top_b0,setup_slack_ns,0.017891
rcm_top_b0,synth_cells,30549
rcm_top_b0,timed_endpoints,92802
rcm_top_b0,wire_length_um,806024
rcm_top_reset_isolation,bench_cycles,3000
rcm_top_reset_isolation,bench_hit_events_per_kcycle,1000
rcm_top_reset_isolation,bench_miss_fetch_cycles,10
rcm_top_reset_isolation,bench_swaps_per_kcycle,547
rcm_top_reset_isolation,bench_workload_end_ns,7769
rcm_top_reset_isolation,bench_workload_start_ns,5267
rcm_top_reset_isolation,cell_area_um2,7428.48
rcm_top_reset_isolation,core_area_um2,32332.5
rcm_top_reset_isolation,die_area_um2,202341
rcm_top_reset_isolation,excepted_endpoints,15442
rcm_top_reset_isolation,exceptions,16
rcm_top_reset_isolation,hold_slack_ns,0.007778
rcm_top_reset_isolation,max_delays_ns,12.499
rcm_top_reset_isolation,period_ns,0.833
rcm_top_reset_isolation,power_mw,331.945
rcm_top_reset_isolation,setup_slack_ns,0.026989
rcm_top_reset_isolation,synth_cells,30663
rcm_top_reset_isolation,timed_endpoints,92454
rcm_top_reset_isolation,wire_length_um,795117
