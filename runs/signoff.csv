name,figure,value
sbfd_slice,bench_headers_per_kcycle,1000
sbfd_slice,bench_latency_max_cycles,10
sbfd_slice,bench_latency_min_cycles,10
sbfd_slice,bench_sweep_pass_cycles,896
sbfd_slice,bench_time_after_core_reset_tod_cycles,4
sbfd_slice,cell_area_um2,7148.05
sbfd_slice,core_area_um2,20611.8
sbfd_slice,die_area_um2,22017.2
sbfd_slice,excepted_endpoints,0
sbfd_slice,exceptions,2
sbfd_slice,hold_slack_ns,0.003776
sbfd_slice,period_ns,0.7407
sbfd_slice,power_mw,83.0488
sbfd_slice,setup_slack_ns,0.028603
sbfd_slice,synth_cells,36691
sbfd_slice,timed_endpoints,62179
sbfd_slice,wire_length_um,418150
sbfd_top,bench_headers_per_kcycle,1000
sbfd_top,bench_latency_max_cycles,10
sbfd_top,bench_latency_min_cycles,10
sbfd_top,bench_sweep_pass_cycles,896
sbfd_top,bench_time_after_core_reset_tod_cycles,4
sbfd_top,cell_area_um2,8976.67
sbfd_top,core_area_um2,211127
sbfd_top,die_area_um2,211496
sbfd_top,excepted_endpoints,23971
sbfd_top,exceptions,23
sbfd_top,hold_slack_ns,0.007093
sbfd_top,max_delays_ns,8.3849
sbfd_top,multicycles,10
sbfd_top,period_ns,0.7407
sbfd_top,power_mw,684.23
sbfd_top,setup_slack_ns,0.046317
sbfd_top,synth_cells,21189
sbfd_top,timed_endpoints,74729
sbfd_top,wire_length_um,988890
