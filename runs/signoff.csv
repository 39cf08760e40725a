name,figure,value
dir_slice,bench_bist_cycles,5409
dir_slice,bench_cycles_per_kreq,2000
dir_slice,bench_cycles_per_kresp,1000
dir_slice,bench_lookup_end_ns,6495.44
dir_slice,bench_lookup_start_ns,1604.87
dir_slice,bench_march_end_ns,16650.2
dir_slice,bench_march_start_ns,10681
dir_slice,bench_miss_latency_max,6
dir_slice,cell_area_um2,9903.54
dir_slice,core_area_um2,39880.5
dir_slice,die_area_um2,41729.3
dir_slice,excepted_endpoints,944
dir_slice,exceptions,15
dir_slice,hold_slack_ns,0.005586
dir_slice,max_delays_ns,25.333
dir_slice,multicycles,3
dir_slice,period_ns,1.111
dir_slice,power_mw,95.872
dir_slice,setup_slack_ns,0.032206
dir_slice,synth_cells,58017
dir_slice,timed_endpoints,106234
dir_slice,wire_length_um,794293
dir_slice-eco,bench_bist_cycles,5409
dir_slice-eco,bench_cycles_per_kreq,2000
dir_slice-eco,bench_cycles_per_kresp,1000
dir_slice-eco,bench_lookup_end_ns,6495.44
dir_slice-eco,bench_lookup_start_ns,1604.87
dir_slice-eco,bench_march_end_ns,16650.2
dir_slice-eco,bench_march_start_ns,10681
dir_slice-eco,bench_miss_latency_max,6
dir_slice-eco,cell_area_um2,9553.94
dir_slice-eco,core_area_um2,39880.5
dir_slice-eco,die_area_um2,41729.3
dir_slice-eco,excepted_endpoints,1084
dir_slice-eco,exceptions,15
dir_slice-eco,hold_slack_ns,0.006889
dir_slice-eco,max_delays_ns,25.333
dir_slice-eco,multicycles,3
dir_slice-eco,period_ns,1.111
dir_slice-eco,power_mw,95.1472
dir_slice-eco,setup_slack_ns,0.018592
dir_slice-eco,synth_cells,55331
dir_slice-eco,timed_endpoints,104104
dir_slice-eco,wire_length_um,803894
