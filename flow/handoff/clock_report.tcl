set_thread_count $::env(THREADS)
set flow_dir [file join [file dirname [info script]] .. top]

# the tree step's database, with the estimates that its own report used
source $flow_dir/libraries.tcl
read_db $::env(CLOCK_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

source $flow_dir/clock_balance.tcl
set_extraction_rules_file [dict get $extraction_rules ss_100C_1v60]
set_cut_resistances
estimate_parasitics -placement
write_clock_report $::env(REPORTS_DIR)/clock_taps.txt 0
