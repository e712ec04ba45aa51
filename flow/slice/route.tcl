source flow/slice/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_lef $tech_lef
read_lef $cell_lef
read_liberty $slow_lib
read_db $results/5_place.odb
read_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# clock tree from the centre tap, skew bounded so the builder does not trade it
# for slack
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable -max_skew 0.2
set_propagated_clock [all_clocks]

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
write_db $results/6_cts.odb

# routing
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_report_file $reports/congestion.rpt
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40
write_db $results/7_route.odb
write_def $results/7_route.def

estimate_parasitics -global_routing
report_checks -path_delay max -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -digits 3 > $reports/route_hold.rpt
puts "routed: wns [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
