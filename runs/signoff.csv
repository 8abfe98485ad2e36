name,figure,value
cpr_tile,bench_cycles,5770
cpr_tile,bench_power_from_ns,2132
cpr_tile,bench_power_to_ns,4180
cpr_tile,bench_throughput_symbols_per_cycle,1
cpr_tile,cell_area_um2,2268.6
cpr_tile,core_area_um2,3245.58
cpr_tile,die_area_um2,3496.36
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.007948
cpr_tile,period_ns,0.8
cpr_tile,power_mw,7.66163
cpr_tile,setup_slack_ns,0.022881
cpr_tile,synth_cells,13757
cpr_tile,timed_endpoints,7810
cpr_tile,wire_length_um,59497.4
cpr_top,bench_cycles,5770
cpr_top,bench_power_from_ns,2132
cpr_top,bench_power_to_ns,4180
cpr_top,bench_throughput_symbols_per_cycle,1
cpr_top,cell_area_um2,3217.76
cpr_top,core_area_um2,77931.5
cpr_top,die_area_um2,80377.6
cpr_top,excepted_endpoints,2720
cpr_top,exceptions,26
cpr_top,hold_slack_ns,0.01867
cpr_top,max_delays_ns,1.8
cpr_top,period_ns,0.8
cpr_top,power_mw,152.949
cpr_top,setup_slack_ns,0.036454
cpr_top,synth_cells,12648
cpr_top,timed_endpoints,22416
cpr_top,wire_length_um,485366
cpr_top_2_2,bench_cycles,5770
cpr_top_2_2,bench_power_from_ns,2132
cpr_top_2_2,bench_power_to_ns,4180
cpr_top_2_2,bench_throughput_symbols_per_cycle,1
cpr_top_2_2,cell_area_um2,3249.81
cpr_top_2_2,core_area_um2,77931.5
cpr_top_2_2,die_area_um2,80377.6
cpr_top_2_2,excepted_endpoints,2700
cpr_top_2_2,exceptions,26
cpr_top_2_2,hold_slack_ns,0.010121
cpr_top_2_2,max_delays_ns,1.8
cpr_top_2_2,period_ns,0.8
cpr_top_2_2,power_mw,159.314
cpr_top_2_2,setup_slack_ns,0.028049
cpr_top_2_2,synth_cells,12673
cpr_top_2_2,timed_endpoints,22416
cpr_top_2_2,wire_length_um,487179
