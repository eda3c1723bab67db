name,figure,value
bluegill_csm,bench_cycles,81261
bluegill_csm,bench_idle_end_ns,22431
bluegill_csm,bench_idle_start_ns,11115
bluegill_csm,bench_lookup_rate_pct,74
bluegill_csm,bench_partial_busy_pct,24
bluegill_csm,bench_partial_end_ns,76131
bluegill_csm,bench_partial_start_ns,5018
bluegill_csm,bench_workload_end_ns,76557
bluegill_csm,bench_workload_start_ns,11035
bluegill_csm,cell_area_um2,8140.79
bluegill_csm,core_area_um2,66348.3
bluegill_csm,die_area_um2,68625.1
bluegill_csm,die_aspect,1.4
bluegill_csm,excepted_endpoints,4060
bluegill_csm,exceptions,7
bluegill_csm,hold_slack_ns,0.015325
bluegill_csm,max_delays_ns,8.443
bluegill_csm,period_ns,0.943
bluegill_csm,power_mw,56.4577
bluegill_csm,setup_slack_ns,0.042077
bluegill_csm,synth_cells,41972
bluegill_csm,timed_endpoints,38533
bluegill_csm,wire_length_um,739572
bluegill_csm_base,bench_cycles,81261
bluegill_csm_base,bench_idle_end_ns,22431
bluegill_csm_base,bench_idle_start_ns,11115
bluegill_csm_base,bench_lookup_rate_pct,74
bluegill_csm_base,bench_partial_busy_pct,24
bluegill_csm_base,bench_partial_end_ns,76131
bluegill_csm_base,bench_partial_start_ns,5018
bluegill_csm_base,bench_workload_end_ns,76557
bluegill_csm_base,bench_workload_start_ns,11035
bluegill_csm_base,cell_area_um2,8140.79
bluegill_csm_base,core_area_um2,66348.3
bluegill_csm_base,die_area_um2,68625.1
bluegill_csm_base,die_aspect,1.4
bluegill_csm_base,excepted_endpoints,4040
bluegill_csm_base,exceptions,7
bluegill_csm_base,hold_slack_ns,0.015325
bluegill_csm_base,max_delays_ns,8.443
bluegill_csm_base,period_ns,0.943
bluegill_csm_base,power_mw,56.4525
bluegill_csm_base,setup_slack_ns,0.042078
bluegill_csm_base,synth_cells,41962
bluegill_csm_base,timed_endpoints,38533
bluegill_csm_base,wire_length_um,739144
