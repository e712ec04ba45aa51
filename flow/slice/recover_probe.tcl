source flow/slice/settings.tcl
file mkdir $::env(REPORTS_DIR)

read_lef $tech_lef
read_lef $cell_lef
source flow/slice/corners.tcl
read_db $::env(RESULTS_DIR)/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/common/recover_probe.tcl
