set_thread_count $::env(THREADS)
set flow_dir [file dirname [file normalize [info script]]]
set handoff [file dirname [file dirname $flow_dir]]

# The SRAM views are the flow's run-time copies, not the PDK's, because the
# tree builder's trial repair sees the address pins' transition limit.
set ::env(SRAM_LEF) $flow_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set ::env(SRAM_LIB) $flow_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set ::env(SLICE_LEF) $handoff/tc_slice/lef/tc_slice.lef
set ::env(SLICE_VIEWS) $handoff/tc_slice/lib
set ::env(SLICE_LIB) $handoff/tc_slice/lib/tc_slice_ss_100C_1v60.lib
source $flow_dir/libraries.tcl

# placed top, as the tree step starts from it
read_def $flow_dir/5_place.def
# the layout's constraints as the hand-off carries them, plain and resolved at
# the slow corner, at which the tree is built
read_sdc $handoff/tc_top/sdc/tc_top.flow.ss_100C_1v60.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# a DEF keeps no dont_touch, so the spare cells get theirs again
set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spare_cells [$inst getName] }
}
if {[llength $spare_cells]} { set_dont_touch [get_cells $spare_cells] }

# a DEF keeps no supply rules, which the tree's new cells need
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground

source $flow_dir/clock.tcl
write_def $::env(RESULTS_DIR)/6_clock.def
