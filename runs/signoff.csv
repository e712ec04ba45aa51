name,figure,value
tc_slice,bench_cycles_per_event,2
tc_slice,bench_latency_cycles,272
tc_slice,cell_area_um2,205890
tc_slice,core_area_um2,387955
tc_slice,die_area_um2,394233
tc_slice,excepted_endpoints,0
tc_slice,exceptions,4
tc_slice,hold_slack_ns,0.165756
tc_slice,period_ns,12.5
tc_slice,power_mw,5.40568
tc_slice,setup_slack_ns,0.502829
tc_slice,synth_cells,16152
tc_slice,timed_endpoints,19472
tc_slice,wire_length_um,748637
