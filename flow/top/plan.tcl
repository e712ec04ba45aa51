set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)

# design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_liberty $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design tc_top

# floorplan, grid and pins
source $flow_dir/floorplan.tcl
source $flow_dir/pdn.tcl
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $flow_dir/pins.tcl
write_def $::env(RESULTS_DIR)/floorplan.def

# placement
global_placement -density $::env(PLACE_DENSITY)
detailed_placement
check_placement
write_def $::env(RESULTS_DIR)/placed.def

# global route
source $flow_dir/global_route.tcl
write_def $::env(RESULTS_DIR)/routed_global.def
