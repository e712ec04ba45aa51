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

# spare groups on a 4 x 4 grid over the core, whose centre stays free for
# the clock root. They join no chain, since the chains are already stitched.
source flow/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set pitch_x [expr {[ord::dbu_to_microns [$core dx]] / $spare_grid}]
set pitch_y [expr {[ord::dbu_to_microns [$core dy]] / $spare_grid}]
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
for {set row 0} {$row < $spare_grid} {incr row} {
  for {set column 0} {$column < $spare_grid} {incr column} {
    insert_spare_group [format "spare_core_g%02d" [expr {$row * $spare_grid + $column}]] \
      [expr {$core_x + ($column + 0.5) * $pitch_x}] [expr {$core_y + ($row + 0.5) * $pitch_y}] $clock_net
  }
}
global_connect

# the constraints name the spare gates, which exist only from here
read_sdc $::env(SLICE_SDC)

# port buffers and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design

# conb_1 next to some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
fix_spare_groups
write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
write_spare_report $reports/spares.txt [list [list $core_x $core_y [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]]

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
