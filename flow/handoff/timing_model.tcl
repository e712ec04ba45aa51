set corner $::env(HANDOFF_CORNER)

# one corner a session, so that the model keeps that corner's delays alone
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SLICE_VIEWS)/tc_slice_$corner.lib
read_liberty $::env(SRAM_LIB)
# the SRAM's view must be the corner's own: its library is named for it
set sram_library [lindex [split [get_full_name [lindex [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8] 0]] /] 0]
if {![string match "*_[expr {$corner eq "tt_025C_1v80" ? "TT_1p8V_25C_lib" : $corner}]" $sram_library]} {
  error "the SRAM view's library $sram_library is not named for corner $corner"
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_clock_latency -include_internal_latency -digits 3 > $::env(REPORTS_DIR)/clock_latency_$corner.rpt
write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
