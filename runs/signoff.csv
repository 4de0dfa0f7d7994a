name,figure,value
granby_dve,bench_hit_latency_cycles,43
granby_dve,bench_line_throughput,0.616
granby_dve,bench_power_from_ns,34834
granby_dve,bench_power_to_ns,49580
granby_dve,cell_area_um2,1.56845e+06
granby_dve,core_area_um2,7.2771e+06
granby_dve,die_area_um2,7.34268e+06
granby_dve,excepted_endpoints,1514
granby_dve,exceptions,10
granby_dve,hold_slack_ns,-0.082981
granby_dve,max_delays_ns,47.042
granby_dve,period_ns,7.042
granby_dve,power_mw,148.026
granby_dve,setup_slack_ns,-8.84869
granby_dve,synth_cells,83593
granby_dve,timed_endpoints,36787
granby_dve,wire_length_um,6.56185e+06
