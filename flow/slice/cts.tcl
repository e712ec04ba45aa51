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

# clock tree from the centre tap. The skew bound keeps the builder from
# trading skew for slack.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
report_clock_skew > $reports/cts_skew.rpt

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
