name,figure,value
lpm_replica,bench_latency_cycles,13
lpm_replica,bench_lookups_per_cycle,8
lpm_replica,bench_steady_end_ns,179106
lpm_replica,bench_steady_start_ns,177106
lpm_replica,cell_area_um2,2199.39
lpm_replica,core_area_um2,24557.4
lpm_replica,die_area_um2,25281
lpm_replica,excepted_endpoints,0
lpm_replica,exceptions,2
lpm_replica,hold_slack_ns,0.008492
lpm_replica,period_ns,1
lpm_replica,power_mw,42.2248
lpm_replica,setup_slack_ns,0.053239
lpm_replica,synth_cells,11803
lpm_replica,timed_endpoints,12174
lpm_replica,wire_length_um,202981
