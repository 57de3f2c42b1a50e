name,figure,value
elgafar_lpm,bench_latency_cycles,13
elgafar_lpm,bench_lookups_per_cycle,8
elgafar_lpm,bench_steady_end_ns,179106
elgafar_lpm,bench_steady_start_ns,177106
elgafar_lpm,cell_area_um2,2396.4
elgafar_lpm,core_area_um2,243542
elgafar_lpm,die_area_um2,245793
elgafar_lpm,excepted_endpoints,1819
elgafar_lpm,exceptions,27
elgafar_lpm,hold_slack_ns,0.010431
elgafar_lpm,max_delays_ns,1
elgafar_lpm,period_ns,1
elgafar_lpm,power_mw,342.49
elgafar_lpm,setup_slack_ns,0.025638
elgafar_lpm,synth_cells,7178
elgafar_lpm,timed_endpoints,15345
elgafar_lpm,wire_length_um,281668
elgafar_lpm_b0,bench_latency_cycles,13
elgafar_lpm_b0,bench_lookups_per_cycle,8
elgafar_lpm_b0,bench_steady_end_ns,179106
elgafar_lpm_b0,bench_steady_start_ns,177106
elgafar_lpm_b0,cell_area_um2,2396.4
elgafar_lpm_b0,core_area_um2,243542
elgafar_lpm_b0,die_area_um2,245793
elgafar_lpm_b0,excepted_endpoints,1819
elgafar_lpm_b0,exceptions,27
elgafar_lpm_b0,hold_slack_ns,0.010431
elgafar_lpm_b0,max_delays_ns,1
elgafar_lpm_b0,period_ns,1
elgafar_lpm_b0,power_mw,342.509
elgafar_lpm_b0,setup_slack_ns,0.025462
elgafar_lpm_b0,synth_cells,7170
elgafar_lpm_b0,timed_endpoints,15349
elgafar_lpm_b0,wire_length_um,281961
lpm_replica,bench_latency_cycles,13
lpm_replica,bench_lookups_per_cycle,1
lpm_replica,bench_steady_end_ns,34422
lpm_replica,bench_steady_start_ns,32422
lpm_replica,cell_area_um2,2182.86
lpm_replica,core_area_um2,24557.4
lpm_replica,die_area_um2,25281
lpm_replica,excepted_endpoints,0
lpm_replica,exceptions,2
lpm_replica,hold_slack_ns,0.011204
lpm_replica,period_ns,1
lpm_replica,power_mw,42.1711
lpm_replica,setup_slack_ns,0.082865
lpm_replica,synth_cells,11803
lpm_replica,timed_endpoints,12174
lpm_replica,wire_length_um,202292
lpm_replica_b0,bench_latency_cycles,13
lpm_replica_b0,bench_lookups_per_cycle,1
lpm_replica_b0,bench_steady_end_ns,34422
lpm_replica_b0,bench_steady_start_ns,32422
lpm_replica_b0,cell_area_um2,2182.86
lpm_replica_b0,core_area_um2,24557.4
lpm_replica_b0,die_area_um2,25281
lpm_replica_b0,excepted_endpoints,0
lpm_replica_b0,exceptions,2
lpm_replica_b0,hold_slack_ns,0.011202
lpm_replica_b0,period_ns,1
lpm_replica_b0,power_mw,42.1735
lpm_replica_b0,setup_slack_ns,0.082865
lpm_replica_b0,synth_cells,11496
lpm_replica_b0,timed_endpoints,12174
lpm_replica_b0,wire_length_um,202905
