set platform $::env(PLATFORM_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# cells, SRAM and slice
# the layout reads a copy of the technology LEF with the PDK's hole areas;
# the hand-off's clock run, which routes nothing, takes the platform's
if {[info exists ::env(TECH_LEF)]} {
  read_lef $::env(TECH_LEF)
} else {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
}
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)

# slow and fast corners. The SRAM has a typical view only, which both take.
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(SLICE_VIEWS)/tc_slice_ss_100C_1v60.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/tc_slice_ff_n40C_1v95.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
