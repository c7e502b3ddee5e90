name,figure,value
gmp,bench_cycles_per_group,48.01
gmp,bench_full_end_ns,9300.34
gmp,bench_full_start_ns,4954.05
gmp,bench_groups_in_flight,3
gmp,bench_idle_end_ns,12882.8
gmp,bench_idle_start_ns,10682.8
gmp,bench_max_slice_latency,12
gmp,bench_repeat_cycles_per_group,44.8
gmp,cell_area_um2,7963.2
gmp,core_area_um2,25058
gmp,die_area_um2,26481.9
gmp,excepted_endpoints,30192
gmp,exceptions,14
gmp,hold_slack_ns,0.01422
gmp,max_delays_ns,5.943
gmp,period_ns,0.943
gmp,power_mw,62.6684
gmp,setup_slack_ns,0.136424
gmp,synth_cells,45543
gmp,timed_endpoints,53308
gmp,wire_length_um,371062
gmp-compact,bench_cycles_per_group,48.01
gmp-compact,bench_full_end_ns,9300.34
gmp-compact,bench_full_start_ns,4954.05
gmp-compact,bench_groups_in_flight,3
gmp-compact,bench_idle_end_ns,12882.8
gmp-compact,bench_idle_start_ns,10682.8
gmp-compact,bench_max_slice_latency,12
gmp-compact,bench_repeat_cycles_per_group,44.8
gmp-compact,cell_area_um2,7766.52
gmp-compact,core_area_um2,21717.4
gmp-compact,die_area_um2,23044.3
gmp-compact,excepted_endpoints,29934
gmp-compact,exceptions,14
gmp-compact,hold_slack_ns,0.010301
gmp-compact,max_delays_ns,5.943
gmp-compact,period_ns,0.943
gmp-compact,power_mw,62.3148
gmp-compact,setup_slack_ns,0.039782
gmp-compact,synth_cells,44907
gmp-compact,timed_endpoints,52656
gmp-compact,wire_length_um,357023
gmp-eco,bench_cycles_per_group,48.01
gmp-eco,bench_full_end_ns,9300.34
gmp-eco,bench_full_start_ns,4954.05
gmp-eco,bench_groups_in_flight,3
gmp-eco,bench_idle_end_ns,12882.8
gmp-eco,bench_idle_start_ns,10682.8
gmp-eco,bench_max_slice_latency,12
gmp-eco,bench_repeat_cycles_per_group,44.8
gmp-eco,cell_area_um2,8065.45
gmp-eco,core_area_um2,25058
gmp-eco,die_area_um2,26481.9
gmp-eco,excepted_endpoints,30278
gmp-eco,exceptions,12
gmp-eco,hold_slack_ns,0.00926
gmp-eco,max_delays_ns,0.943
gmp-eco,period_ns,0.943
gmp-eco,power_mw,62.7105
gmp-eco,setup_slack_ns,0.047998
gmp-eco,synth_cells,44907
gmp-eco,timed_endpoints,52799
gmp-eco,wire_length_um,366268
gmp-fast,bench_cycles_per_group,47.45
gmp-fast,bench_full_end_ns,8677.78
gmp-fast,bench_full_start_ns,4883.46
gmp-fast,bench_groups_in_flight,3
gmp-fast,bench_idle_end_ns,12057.3
gmp-fast,bench_idle_start_ns,9857.31
gmp-fast,bench_max_slice_latency,12
gmp-fast,bench_repeat_cycles_per_group,44.74
gmp-fast,cell_area_um2,7963.2
gmp-fast,core_area_um2,25058
gmp-fast,die_area_um2,26481.9
gmp-fast,excepted_endpoints,30192
gmp-fast,exceptions,14
gmp-fast,hold_slack_ns,0.01422
gmp-fast,max_delays_ns,5.833
gmp-fast,period_ns,0.833
gmp-fast,power_mw,70.9029
gmp-fast,setup_slack_ns,0.026424
gmp-fast,synth_cells,45543
gmp-fast,timed_endpoints,53308
gmp-fast,wire_length_um,371062
