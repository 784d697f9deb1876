name,figure,value
sat_slice,bench_cycles,18793
sat_slice,bench_hot_packets_per_kcycle,1000
sat_slice,bench_latency_cycles,19
sat_slice,bench_packets_per_kcycle,1000
sat_slice,bench_slice_chunks_per_kcycle,1000
sat_slice,cell_area_um2,15234.6
sat_slice,core_area_um2,52094.2
sat_slice,die_area_um2,53110
sat_slice,excepted_endpoints,0
sat_slice,exceptions,4
sat_slice,hold_slack_ns,0.003056
sat_slice,period_ns,1.06667
sat_slice,power_mw,80.1887
sat_slice,setup_slack_ns,0.00419
sat_slice,synth_cells,78844
sat_slice,timed_endpoints,76290
sat_slice,wire_length_um,818947
sat_top,bench_cycles,18793
sat_top,bench_hot_packets_per_kcycle,1000
sat_top,bench_latency_cycles,19
sat_top,bench_packets_per_kcycle,1000
sat_top,bench_slice_chunks_per_kcycle,1000
sat_top,cell_area_um2,6400.3
sat_top,core_area_um2,284396
sat_top,die_area_um2,286740
sat_top,excepted_endpoints,8
sat_top,exceptions,8
sat_top,hold_slack_ns,0.003676
sat_top,max_delays_ns,1.066
sat_top,period_ns,1.06667
sat_top,power_mw,14.4279
sat_top,setup_slack_ns,-0.024761
sat_top,synth_cells,27600
sat_top,timed_endpoints,35480
sat_top,wire_length_um,1.42041e+06
