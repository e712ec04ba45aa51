set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $flow_dir/libraries.tcl
read_db $results/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
source $flow_dir/../common/recover_probe.tcl
