name,figure,value
rtu_slice,bench_hotspot_per_kcycle,1000
rtu_slice,bench_lookups_per_kcycle,8000
rtu_slice,bench_lookups_per_kcycle_after_reset,8000
rtu_slice,bench_max_latency_cycles,17
rtu_slice,bench_random_lookups_per_kcycle,6985
rtu_slice,cell_area_um2,6275.36
rtu_slice,core_area_um2,22045
rtu_slice,die_area_um2,23393.3
rtu_slice,excepted_endpoints,1064
rtu_slice,exceptions,10
rtu_slice,hold_slack_ns,0.004708
rtu_slice,max_delays_ns,5.68
rtu_slice,period_ns,0.68
rtu_slice,power_mw,60.5701
rtu_slice,setup_slack_ns,0.013377
rtu_slice,synth_cells,29262
rtu_slice,timed_endpoints,40109
rtu_slice,wire_length_um,477775
