name,figure,value
goldsinny_nnc,bench_cycles_per_decision,27
goldsinny_nnc,bench_latency_max_cycles,32
goldsinny_nnc,bench_latency_min_cycles,32
goldsinny_nnc,bench_workload_end_ns,11539.4
goldsinny_nnc,bench_workload_start_ns,8768.3
goldsinny_nnc,cell_area_um2,8135.45
goldsinny_nnc,core_area_um2,26026.8
goldsinny_nnc,die_area_um2,26742.8
goldsinny_nnc,excepted_endpoints,0
goldsinny_nnc,exceptions,2
goldsinny_nnc,hold_slack_ns,0.006402
goldsinny_nnc,latency_spread_cycles,0
goldsinny_nnc,period_ns,0.924
goldsinny_nnc,power_mw,68.1259
goldsinny_nnc,setup_slack_ns,0.009835
goldsinny_nnc,synth_cells,51529
goldsinny_nnc,timed_endpoints,30558
goldsinny_nnc,wire_length_um,455853
