# drivers and loads
set slice_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $slice_inputs
set_load 0.02 [all_outputs]
