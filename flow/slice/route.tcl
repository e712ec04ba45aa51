source flow/slice/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_lef $tech_lef
read_lef $cell_lef
source flow/slice/corners.tcl
read_db $results/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells

# global route and antenna diodes
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
repair_antennas -iterations 5 -ratio_margin 30
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# repair on the router's parasitics, where clock wires first show
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -digits 3 -corner slow > $reports/groute_setup.rpt
report_checks -path_delay min -digits 3 -corner fast > $reports/groute_hold.rpt
puts "global route: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
write_db $results/7_groute.odb

# detailed route, then diodes for what the router's own check still finds
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
set round 0
while {[check_antennas -report_file $reports/antenna_$round.rpt] > 0 && $round < $antenna_rounds} {
  repair_antennas
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
  incr round
}
write_db $results/8_route.odb
