set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $flow_dir/libraries.tcl
read_db $results/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill, then the final database, written before extraction
filler_placement $fill_cells
global_connect
check_placement
write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $results/9_final.v

# extracted parasitics, one file a corner
source flow/common/extraction.tcl
extract_corners $results/9_final

# the taps and the clock's arrivals as routed, in place of the tree step's
# estimate
source $flow_dir/clock_balance.tcl
write_clock_report $reports/clock_taps.txt 0
report_checks -path_delay max -digits 3 -corner slow -group_path_count 10 > $reports/final_setup.rpt
report_checks -path_delay min -digits 3 -corner fast -group_path_count 10 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_antennas -report_file $reports/final_antenna.rpt
puts "final: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
