# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM's corner views are scaled from its typical view by the kit's
# cells, so it keeps twice the derate for the spread between those cells
# and the macro's own circuits
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# the modes set the drivers before this file, so that the reference
# register below is chosen with the clock ports' drivers in place
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# input lanes and fast control
set_input_delay {*}$core_outside -max 5.0 [get_ports {in_lane* fast_bcr}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {in_lane* fast_bcr}]

# output lanes
set_output_delay {*}$core_outside -max 5.6 [get_ports out_lane*]
set_output_delay {*}$core_outside -min 0.0 [get_ports out_lane*]

# AHB-Lite, the reset included, since it is released on an hclk edge
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$ahb_outside -max 12.5 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 12.5 [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {hreadyout hresp hrdata*}]

# scan, chains 0 to 7 on core_clk and chain 8 on hclk
set_input_delay {*}$core_outside -max 5.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ahb_outside -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max 5.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ahb_outside -max 5.6 [get_ports {scan_out[8]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[8]}]

# the core reset is asynchronous and only reaches synchronizer clears and,
# in test mode, the reset multiplexers, so it gets a bound and no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# the bridge is the only crossing: handshake synchronizers and data registers
# held stable while the request is high. One core period bounds every path,
# so data is settled before the synchronized request can use it.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# The core side samples the AHB reset as data in a two-flop synchronizer,
# so its asynchronous assertion needs no timing. The path gets one hclk
# period from the edge that releases the reset, since its input budget
# already spends half.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
