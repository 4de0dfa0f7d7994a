name,figure,value
granby_dve,bench_hit_latency_cycles,43
granby_dve,bench_line_throughput,0.9249
granby_dve,bench_power_from_ns,33665
granby_dve,bench_power_to_ns,48608
granby_dve,cell_area_um2,1.89721e+06
granby_dve,core_area_um2,6.94879e+06
granby_dve,die_area_um2,7.01287e+06
granby_dve,excepted_endpoints,1514
granby_dve,exceptions,10
granby_dve,hold_slack_ns,0.04341
granby_dve,max_delays_ns,47.042
granby_dve,period_ns,7.042
granby_dve,power_mw,183.38
granby_dve,setup_slack_ns,-0.077251
granby_dve,synth_cells,93585
granby_dve,timed_endpoints,44810
granby_dve,wire_length_um,7.41913e+06
