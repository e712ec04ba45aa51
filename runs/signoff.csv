name,figure,value
tc_slice,bench_cycles_per_event,2
tc_slice,bench_latency_cycles,272
tc_slice,cell_area_um2,207613
tc_slice,core_area_um2,387955
tc_slice,die_area_um2,394233
tc_slice,excepted_endpoints,0
tc_slice,exceptions,5
tc_slice,hold_slack_ns,0.157054
tc_slice,period_ns,12.5
tc_slice,power_mw,5.50922
tc_slice,setup_slack_ns,0.626822
tc_slice,synth_cells,16152
tc_slice,timed_endpoints,19472
tc_slice,wire_length_um,753280
tc_top,bench_cycles_per_event,2
tc_top,bench_latency_cycles,272
tc_top,cell_area_um2,497023
tc_top,core_area_um2,4.28705e+06
tc_top,die_area_um2,4.28705e+06
tc_top,excepted_endpoints,14059
tc_top,exceptions,12
tc_top,hold_slack_ns,0.103257
tc_top,latency_spread_cycles,0
tc_top,max_delays_ns,37.5
tc_top,period_ns,12.5
tc_top,power_mw,84.6456
tc_top,setup_slack_ns,0.1407
tc_top,synth_cells,34216
tc_top,timed_endpoints,43599
tc_top,wire_length_um,3.22515e+06
tc_top_eco,bench_cycles_per_event,2
tc_top_eco,bench_latency_cycles,272
tc_top_eco,cell_area_um2,517656
tc_top_eco,core_area_um2,4.28705e+06
tc_top_eco,die_area_um2,4.28705e+06
tc_top_eco,excepted_endpoints,13913
tc_top_eco,exceptions,11
tc_top_eco,hold_slack_ns,0.098747
tc_top_eco,latency_spread_cycles,0
tc_top_eco,max_delays_ns,37.5
tc_top_eco,period_ns,12.5
tc_top_eco,power_mw,88.5578
tc_top_eco,setup_slack_ns,0.459703
tc_top_eco,synth_cells,34461
tc_top_eco,timed_endpoints,43139
tc_top_eco,wire_length_um,3.25045e+06
