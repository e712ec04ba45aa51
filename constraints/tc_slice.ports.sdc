# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port keeps 4.0 ns of the cycle inside the slice, so the top gets
# 12.5 - 0.4 - 2 * 4.0 = 4.1 ns for its wire between a slice and the far end.
# the hold side assumes at least 0.3 ns between two flops across the boundary.

# lanes
set_input_delay {*}$outside -max 8.1 [get_ports lane*]
set_input_delay {*}$outside -min 0.3 [get_ports lane*]

# crossing timing
set_input_delay {*}$outside -max 8.1 [get_ports {bx_phase bcr}]
set_input_delay {*}$outside -min 0.3 [get_ports {bx_phase bcr}]

# the identity is tied at the top and never switches, so it gets a token
# 1.0 ns outside, and the configuration decode behind it keeps the rest.
set_input_delay {*}$outside -max 1.0 [get_ports slice_id*]
set_input_delay {*}$outside -min 0.0 [get_ports slice_id*]

# the reset reaches every flop's clear pin through a tree inside the slice,
# so its budget is 6.0 ns outside and 6.1 ns inside.
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.3 [get_ports rst_n]

# vertical and horizontal neighbours
set_input_delay {*}$outside -max 8.1 [get_ports {vert_in_* horiz_in_*}]
set_input_delay {*}$outside -min 0.3 [get_ports {vert_in_* horiz_in_*}]
set_output_delay {*}$outside -max 8.1 [get_ports {vert_out_* horiz_out_*}]
set_output_delay {*}$outside -min -0.2 [get_ports {vert_out_* horiz_out_*}]

# ranked list and coarse sums to the merge
set_output_delay {*}$outside -max 8.1 [get_ports {rank_* coarse_*}]
set_output_delay {*}$outside -min -0.2 [get_ports {rank_* coarse_*}]

# configuration bus
set_input_delay {*}$outside -max 8.1 [get_ports {cfg_wr cfg_rd cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0.3 [get_ports {cfg_wr cfg_rd cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 8.1 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min -0.2 [get_ports cfg_rdata*]

# scan
set_input_delay {*}$outside -max 8.1 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.3 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 8.1 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.2 [get_ports scan_out*]
