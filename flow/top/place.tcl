set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design tc_top
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# floorplan, scan flops, grid and pins
source $flow_dir/floorplan.tcl
source flow/common/scan_swap.tcl
source $flow_dir/pdn.tcl
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $flow_dir/pins.tcl
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def

# placement
set_routing_layers -signal met1-met5
set_dont_use $dont_use_cells
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1
write_db $results/3_global_place.odb

source $flow_dir/scan_stitch.tcl
write_db $results/4_stitch.odb

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

# global route
source $flow_dir/global_route.tcl
write_def $results/6_global_route.def
