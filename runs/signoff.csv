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
