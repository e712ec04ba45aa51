source flow/slice/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_lef $tech_lef
read_lef $cell_lef
read_liberty $slow_lib
read_db $results/2_floorplan.odb
read_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
write_db $results/3_global_place.odb

source flow/common/scan_stitch.tcl
write_db $results/4_stitch.odb

# port buffers and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design

# conb_1 next to some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts "placed: wns [format %.3f $wns] ns, tns [format %.3f $tns] ns"
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ns [format %.3f $wns]"
puts $summary "tns_ns [format %.3f $tns]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

source flow/slice/checks.tcl
