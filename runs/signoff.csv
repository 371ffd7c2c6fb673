name,figure,value
rtu_slice,bench_hotspot_per_kcycle,1000
rtu_slice,bench_lookups_per_kcycle,8000
rtu_slice,bench_lookups_per_kcycle_after_reset,8000
rtu_slice,bench_max_latency_cycles,17
rtu_slice,bench_random_lookups_per_kcycle,6985
rtu_slice,cell_area_um2,5736.76
rtu_slice,core_area_um2,19735.5
rtu_slice,die_area_um2,21032.5
rtu_slice,excepted_endpoints,8
rtu_slice,exceptions,6
rtu_slice,hold_slack_ns,0.004515
rtu_slice,period_ns,0.68
rtu_slice,power_mw,54.5322
rtu_slice,setup_slack_ns,0.015446
rtu_slice,synth_cells,26921
rtu_slice,timed_endpoints,37058
rtu_slice,wire_length_um,368348
rtu_top,bench_hotspot_per_kcycle,1000
rtu_top,bench_lookups_per_kcycle,8000
rtu_top,bench_lookups_per_kcycle_after_reset,8000
rtu_top,bench_max_latency_cycles,17
rtu_top,bench_random_lookups_per_kcycle,6985
rtu_top,cell_area_um2,28874.1
rtu_top,core_area_um2,264883
rtu_top,die_area_um2,269379
rtu_top,excepted_endpoints,1128
rtu_top,exceptions,22
rtu_top,hold_slack_ns,0.006671
rtu_top,max_delays_ns,9.68
rtu_top,period_ns,0.68
rtu_top,power_mw,478.696
rtu_top,setup_slack_ns,0.008994
rtu_top,synth_cells,80076
rtu_top,timed_endpoints,186228
rtu_top,wire_length_um,1.70198e+06
rtu_top_eco,bench_held_channel_wait_cycles,19
rtu_top_eco,bench_hotspot_per_kcycle,1000
rtu_top_eco,bench_late_credit_reads_ahead,4
rtu_top_eco,bench_lone_request_wait_cycles,22
rtu_top_eco,bench_lookups_per_kcycle,8000
rtu_top_eco,bench_lookups_per_kcycle_after_reset,8000
rtu_top_eco,bench_max_latency_cycles,17
rtu_top_eco,bench_random_lookups_per_kcycle,7082
rtu_top_eco,cell_area_um2,29066.2
rtu_top_eco,core_area_um2,264883
rtu_top_eco,die_area_um2,269379
rtu_top_eco,excepted_endpoints,1128
rtu_top_eco,exceptions,22
rtu_top_eco,hold_slack_ns,0.006686
rtu_top_eco,max_delays_ns,9.68
rtu_top_eco,period_ns,0.68
rtu_top_eco,power_mw,479.373
rtu_top_eco,setup_slack_ns,0.018378
rtu_top_eco,synth_cells,81180
rtu_top_eco,timed_endpoints,186868
rtu_top_eco,wire_length_um,1.73037e+06
