name,figure,value
elgafar_lpm,bench_latency_cycles,13
elgafar_lpm,bench_lookups_per_cycle,8
elgafar_lpm,bench_steady_end_ns,179106
elgafar_lpm,bench_steady_start_ns,177106
elgafar_lpm,cell_area_um2,2223.99
elgafar_lpm,core_area_um2,243542
elgafar_lpm,die_area_um2,245793
elgafar_lpm,excepted_endpoints,1817
elgafar_lpm,exceptions,27
elgafar_lpm,hold_slack_ns,0.010911
elgafar_lpm,max_delays_ns,1
elgafar_lpm,period_ns,1
elgafar_lpm,power_mw,341.63
elgafar_lpm,setup_slack_ns,0.031532
elgafar_lpm,synth_cells,7184
elgafar_lpm,timed_endpoints,15355
elgafar_lpm,wire_length_um,283804
elgafar_lpm_b0,bench_latency_cycles,13
elgafar_lpm_b0,bench_lookups_per_cycle,8
elgafar_lpm_b0,bench_steady_end_ns,179106
elgafar_lpm_b0,bench_steady_start_ns,177106
elgafar_lpm_b0,cell_area_um2,2223.99
elgafar_lpm_b0,core_area_um2,243542
elgafar_lpm_b0,die_area_um2,245793
elgafar_lpm_b0,excepted_endpoints,1817
elgafar_lpm_b0,exceptions,27
elgafar_lpm_b0,hold_slack_ns,0.010911
elgafar_lpm_b0,max_delays_ns,1
elgafar_lpm_b0,period_ns,1
elgafar_lpm_b0,power_mw,341.652
elgafar_lpm_b0,setup_slack_ns,0.031529
elgafar_lpm_b0,synth_cells,7193
elgafar_lpm_b0,timed_endpoints,15359
elgafar_lpm_b0,wire_length_um,284170
lpm_replica,bench_latency_cycles,13
lpm_replica,bench_lookups_per_cycle,1
lpm_replica,bench_steady_end_ns,34422
lpm_replica,bench_steady_start_ns,32422
lpm_replica,cell_area_um2,2175.38
lpm_replica,core_area_um2,24557.4
lpm_replica,die_area_um2,25281
lpm_replica,excepted_endpoints,0
lpm_replica,exceptions,2
lpm_replica,hold_slack_ns,0.011884
lpm_replica,period_ns,1
lpm_replica,power_mw,42.0913
lpm_replica,setup_slack_ns,0.025899
lpm_replica,synth_cells,11803
lpm_replica,timed_endpoints,12174
lpm_replica,wire_length_um,202532
lpm_replica_b0,bench_latency_cycles,13
lpm_replica_b0,bench_lookups_per_cycle,1
lpm_replica_b0,bench_steady_end_ns,34422
lpm_replica_b0,bench_steady_start_ns,32422
lpm_replica_b0,cell_area_um2,2175.38
lpm_replica_b0,core_area_um2,24557.4
lpm_replica_b0,die_area_um2,25281
lpm_replica_b0,excepted_endpoints,0
lpm_replica_b0,exceptions,2
lpm_replica_b0,hold_slack_ns,0.011877
lpm_replica_b0,period_ns,1
lpm_replica_b0,power_mw,42.0941
lpm_replica_b0,setup_slack_ns,0.025917
lpm_replica_b0,synth_cells,11496
lpm_replica_b0,timed_endpoints,12174
lpm_replica_b0,wire_length_um,203131
