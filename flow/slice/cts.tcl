source flow/slice/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_lef $tech_lef
read_lef $cell_lef
source flow/slice/corners.tcl
read_db $results/5_place.odb
read_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells

# Clock tree from the centre tap. The spare gates are sinks of the tree,
# which balances each to the delay behind it; nothing is built behind them.
# The skew bound keeps the builder from trading skew for slack.
source flow/common/spares.tcl
release_spare_gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -max_skew $clock_max_skew
hold_spare_gates
set_propagated_clock [all_clocks]
report_clock_skew > $reports/cts_skew.rpt
estimate_parasitics -placement

# leaves sized to their loads, as at the top
source flow/common/clock_leaves.tcl
set clock_port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
lassign [size_clock_leaves [clock_tree_nets $clock_port_net 1] 0.20 0.05] leaf_count -
puts "cts: $leaf_count leaves sized to their loads"

lassign [spare_offsets core_clk] spare_offset spare_lines
write_spare_clock_report $reports/spare_clock.txt $spare_lines
puts [format "cts: spare flops at most %.3f ns from their neighbours" $spare_offset]

# port budgets count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
write_db $results/6_cts.odb

estimate_parasitics -placement
report_checks -path_delay max -digits 3 -corner slow > $reports/cts_setup.rpt
report_checks -path_delay min -digits 3 -corner fast > $reports/cts_hold.rpt
puts "cts: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
