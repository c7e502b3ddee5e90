name,figure,value
gmp,bench_cycles_per_group,48.01
gmp,bench_full_end_ns,9300.34
gmp,bench_full_start_ns,4954.05
gmp,bench_groups_in_flight,3
gmp,bench_idle_end_ns,12882.8
gmp,bench_idle_start_ns,10682.8
gmp,bench_max_slice_latency,12
gmp,bench_repeat_cycles_per_group,44.8
gmp,cell_area_um2,7762.25
gmp,core_area_um2,25058
gmp,die_area_um2,26481.9
gmp,excepted_endpoints,29738
gmp,exceptions,12
gmp,hold_slack_ns,0.009213
gmp,max_delays_ns,0.943
gmp,period_ns,0.943
gmp,power_mw,62.4012
gmp,setup_slack_ns,0.033242
gmp,synth_cells,44907
gmp,timed_endpoints,52516
gmp,wire_length_um,350724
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
