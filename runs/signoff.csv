name,figure,value
gmp,bench_cycles_per_group,42.39
gmp,bench_full_end_ns,8710.02
gmp,bench_full_start_ns,4872.95
gmp,bench_idle_end_ns,11981.3
gmp,bench_idle_start_ns,9781.27
gmp,bench_max_slice_latency,12
gmp,cell_area_um2,9021.17
gmp,core_area_um2,26817.9
gmp,die_area_um2,28290.3
gmp,excepted_endpoints,32470
gmp,exceptions,12
gmp,hold_slack_ns,0.00518
gmp,max_delays_ns,0.943
gmp,period_ns,0.943
gmp,power_mw,76.9185
gmp,setup_slack_ns,0.053011
gmp,synth_cells,50632
gmp,timed_endpoints,58137
gmp,wire_length_um,397071
