source flow/slice/settings.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $results/views
file mkdir $views

# one corner a session, so that each view keeps its own delays
read_lef $tech_lef
read_lef $cell_lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_db $results/$stage.odb

# The routed slice gives its tree's latency and its wires, read from the
# slice sign-off run's extraction as in the flat run and the hand-off. The
# layout's own extraction puts less load on the clock tree, and the lane hold
# arcs came out 46 ps short at the slow corner.
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set routed [expr {$spef ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc constraints/tc_slice.views.sdc
source $platform_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name tc_slice_$corner $views/tc_slice_$corner.lib
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $views/tc_slice.lef
}
