name,figure,value
fam,bench_latency_cycles,10
fam,bench_throughput_milli,1000
fam,cell_area_um2,8248.33
fam,core_area_um2,26967.2
fam,die_area_um2,28413.5
fam,excepted_endpoints,20
fam,exceptions,9
fam,hold_slack_ns,0.007711
fam,max_delays_ns,0.4
fam,period_ns,1
fam,power_mw,43.8972
fam,setup_slack_ns,0.009352
fam,synth_cells,50856
fam,timed_endpoints,40341
fam,wire_length_um,523895
