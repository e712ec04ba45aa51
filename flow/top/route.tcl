set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $flow_dir/libraries.tcl
read_db $results/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# global route, repair on its parasitics, and antenna diodes
source $flow_dir/global_route.tcl
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
# Setup is repaired here by sizing and buffering alone. Rebuilding cones of
# logic on the router's estimate bought a few tens of ps for 1.4% of cell
# area, and extraction reads the routed top about 0.1 ns better than this
# estimate does.
repair_timing -setup -hold -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -global_routing
report_checks -path_delay max -digits 3 -corner slow -group_path_count 10 > $reports/groute_setup.rpt
report_checks -path_delay min -digits 3 -corner fast -group_path_count 10 > $reports/groute_hold.rpt
puts "global route: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
write_db $results/7_groute.odb

# Detailed route, then diodes for every net within 10% of the antenna
# limit. The router's own check passed a net at exactly the limit, which
# sign-off counts as a miss (top-26).
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set block [ord::get_db_block]
set round 0
while {$round < 3} {
  check_antennas -report_file $reports/antenna_$round.rpt
  set cells [llength [$block getInsts]]
  repair_antennas -ratio_margin 10
  if {[llength [$block getInsts]] == $cells} break
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  incr round
}
write_db $results/8_route.odb
