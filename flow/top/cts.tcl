set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $flow_dir/libraries.tcl
read_db $results/5_place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# the H-tree to the slices, the top's own tree and the hclk tree
source $flow_dir/clock.tcl
set_propagated_clock [all_clocks]

# port budgets count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The tree's cells keep the sizes that the clock step gave them. Repair
# otherwise takes the sized leaves back up to buf_16.
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] eq "NULL"} { lappend tree_cells [[$iterm getInst] getName] }
  }
}
set_dont_touch [get_cells $tree_cells]
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
write_db $results/6_cts.odb

estimate_parasitics -placement
report_checks -path_delay max -digits 3 -corner slow -group_path_count 10 > $reports/cts_setup.rpt
report_checks -path_delay min -digits 3 -corner fast -group_path_count 10 > $reports/cts_hold.rpt
puts "cts: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
