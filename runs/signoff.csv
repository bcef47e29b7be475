name,figure,value
ptr_tile,bench_bin_overhead_cycles,32
ptr_tile,bench_bus_latency_cycles,4
ptr_tile,bench_bus_latency_spread_cycles,0
ptr_tile,bench_empty_bin_interval_cycles,32
ptr_tile,cell_area_um2,5152.72
ptr_tile,core_area_um2,8230.12
ptr_tile,die_area_um2,8626.69
ptr_tile,excepted_endpoints,1472
ptr_tile,exceptions,7
ptr_tile,hold_slack_ns,0.009527
ptr_tile,max_delays_ns,11
ptr_tile,period_ns,1
ptr_tile,power_mw,6.34692
ptr_tile,setup_slack_ns,0.026083
ptr_tile,synth_cells,29823
ptr_tile,timed_endpoints,25898
ptr_tile,wire_length_um,208513
ptr_top,bench_bin_overhead_cycles,32
ptr_top,bench_bus_latency_cycles,4
ptr_top,bench_bus_latency_spread_cycles,0
ptr_top,bench_empty_bin_interval_cycles,32
ptr_top,cell_area_um2,5367.09
ptr_top,core_area_um2,201029
ptr_top,die_area_um2,203100
ptr_top,excepted_endpoints,144
ptr_top,exceptions,11
ptr_top,hold_slack_ns,0.009309
ptr_top,max_delays_ns,11
ptr_top,period_ns,1
ptr_top,power_mw,149.845
ptr_top,setup_slack_ns,0.042938
ptr_top,synth_cells,20213
ptr_top,timed_endpoints,34896
ptr_top,wire_length_um,932588
