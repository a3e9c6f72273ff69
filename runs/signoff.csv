name,figure,value
goldsinny_nnc,bench_cycles_per_decision,27
goldsinny_nnc,bench_latency_max_cycles,32
goldsinny_nnc,bench_latency_min_cycles,32
goldsinny_nnc,bench_workload_end_ns,11539.4
goldsinny_nnc,bench_workload_start_ns,8768.3
goldsinny_nnc,cell_area_um2,8135.65
goldsinny_nnc,core_area_um2,26026.8
goldsinny_nnc,die_area_um2,26742.8
goldsinny_nnc,excepted_endpoints,0
goldsinny_nnc,exceptions,1
goldsinny_nnc,hold_slack_ns,0.006409
goldsinny_nnc,latency_spread_cycles,0
goldsinny_nnc,period_ns,0.924
goldsinny_nnc,power_mw,68.1263
goldsinny_nnc,setup_slack_ns,0.00988
goldsinny_nnc,synth_cells,51529
goldsinny_nnc,timed_endpoints,37735
goldsinny_nnc,wire_length_um,455890
goldsinny_nnc_mask,bench_cycles_per_decision,27
goldsinny_nnc_mask,bench_latency_max_cycles,32
goldsinny_nnc_mask,bench_latency_min_cycles,32
goldsinny_nnc_mask,bench_workload_end_ns,11539.4
goldsinny_nnc_mask,bench_workload_start_ns,8768.3
goldsinny_nnc_mask,cell_area_um2,8138.69
goldsinny_nnc_mask,core_area_um2,26026.8
goldsinny_nnc_mask,die_area_um2,26742.8
goldsinny_nnc_mask,excepted_endpoints,0
goldsinny_nnc_mask,exceptions,1
goldsinny_nnc_mask,hold_slack_ns,0.006576
goldsinny_nnc_mask,latency_spread_cycles,0
goldsinny_nnc_mask,period_ns,0.924
goldsinny_nnc_mask,power_mw,68.13
goldsinny_nnc_mask,setup_slack_ns,0.010262
goldsinny_nnc_mask,synth_cells,51613
goldsinny_nnc_mask,timed_endpoints,37755
goldsinny_nnc_mask,wire_length_um,456586
