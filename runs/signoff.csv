name,figure,value
granby_dve,bench_hit_latency_cycles,43
granby_dve,bench_line_throughput,0.4438
granby_dve,bench_power_from_ns,33665
granby_dve,bench_power_to_ns,48608
granby_dve,bench_window_180_from_ns,16722
granby_dve,bench_window_180_to_ns,31679
granby_dve,bench_window_360_from_ns,33665
granby_dve,bench_window_360_to_ns,48608
granby_dve,bench_window_40_from_ns,2103
granby_dve,bench_window_40_to_ns,17969
granby_dve,bench_window_540_from_ns,47362
granby_dve,bench_window_540_to_ns,63023
granby_dve,bench_window_810_from_ns,65002
granby_dve,bench_window_810_to_ns,79854
granby_dve,bench_window_977_from_ns,81818
granby_dve,bench_window_977_to_ns,248791
granby_dve,cell_area_um2,1.93125e+06
granby_dve,core_area_um2,6.94879e+06
granby_dve,die_area_um2,7.01287e+06
granby_dve,excepted_endpoints,1514
granby_dve,exceptions,10
granby_dve,hold_slack_ns,0.052045
granby_dve,max_delays_ns,47.042
granby_dve,period_ns,7.042
granby_dve,power_mw,187.331
granby_dve,setup_slack_ns,0.026313
granby_dve,synth_cells,97845
granby_dve,timed_endpoints,48179
granby_dve,wire_length_um,6.80455e+06
