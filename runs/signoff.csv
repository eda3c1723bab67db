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
bluegill_csm,cell_area_um2,7931.23
bluegill_csm,core_area_um2,66348.3
bluegill_csm,die_area_um2,68625.1
bluegill_csm,die_aspect,1.4
bluegill_csm,excepted_endpoints,4060
bluegill_csm,exceptions,7
bluegill_csm,hold_slack_ns,0.008601
bluegill_csm,max_delays_ns,8.443
bluegill_csm,period_ns,0.943
bluegill_csm,power_mw,56.5064
bluegill_csm,setup_slack_ns,0.055677
bluegill_csm,synth_cells,42432
bluegill_csm,timed_endpoints,38535
bluegill_csm,wire_length_um,741977
bluegill_csm_1200,bench_cycles,81261
bluegill_csm_1200,bench_idle_end_ns,19814
bluegill_csm_1200,bench_idle_start_ns,9818
bluegill_csm_1200,bench_lookup_rate_pct,74
bluegill_csm_1200,bench_partial_busy_pct,24
bluegill_csm_1200,bench_partial_end_ns,67250
bluegill_csm_1200,bench_partial_start_ns,4433
bluegill_csm_1200,bench_workload_end_ns,67627
bluegill_csm_1200,bench_workload_start_ns,9748
bluegill_csm_1200,cell_area_um2,8032.56
bluegill_csm_1200,core_area_um2,66348.3
bluegill_csm_1200,die_area_um2,68625.1
bluegill_csm_1200,die_aspect,1.4
bluegill_csm_1200,excepted_endpoints,4060
bluegill_csm_1200,exceptions,7
bluegill_csm_1200,hold_slack_ns,0.009067
bluegill_csm_1200,max_delays_ns,8.333
bluegill_csm_1200,period_ns,0.833
bluegill_csm_1200,power_mw,63.8901
bluegill_csm_1200,setup_slack_ns,0.03995
bluegill_csm_1200,synth_cells,42813
bluegill_csm_1200,timed_endpoints,38535
bluegill_csm_1200,wire_length_um,746369
bluegill_csm_compact,bench_cycles,81261
bluegill_csm_compact,bench_idle_end_ns,22431
bluegill_csm_compact,bench_idle_start_ns,11115
bluegill_csm_compact,bench_lookup_rate_pct,74
bluegill_csm_compact,bench_partial_busy_pct,24
bluegill_csm_compact,bench_partial_end_ns,76131
bluegill_csm_compact,bench_partial_start_ns,5018
bluegill_csm_compact,bench_workload_end_ns,76557
bluegill_csm_compact,bench_workload_start_ns,11035
bluegill_csm_compact,cell_area_um2,7939.55
bluegill_csm_compact,core_area_um2,49195.7
bluegill_csm_compact,die_area_um2,51159
bluegill_csm_compact,die_aspect,1.4
bluegill_csm_compact,excepted_endpoints,4060
bluegill_csm_compact,exceptions,7
bluegill_csm_compact,hold_slack_ns,0.009732
bluegill_csm_compact,max_delays_ns,8.443
bluegill_csm_compact,period_ns,0.943
bluegill_csm_compact,power_mw,56.977
bluegill_csm_compact,setup_slack_ns,0.051399
bluegill_csm_compact,synth_cells,42432
bluegill_csm_compact,timed_endpoints,38535
bluegill_csm_compact,wire_length_um,704662
