include = "signoff/tc_top.limits.toml"
design = "designs/tc_top.json"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/tc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_top.shift.sdc"]

# scan ports, both modes, with the lanes' budgets
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 5.6]

# shift mode keeps the functional budgets at its slower clock
[[timing.port]]
name = ["in_lane*", "fast_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_lane*"]
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[files]
synth = "build/synth/tc_top/tc_top.v"

# the slice is hardened once and placed four times; its views come from the
# slice's own layout (make views-slice)
[[macro]]
name = "tc_slice"
lef = "build/tc_slice/views/tc_slice.lef"
lib = { slow = "build/tc_slice/views/tc_slice_ss_100C_1v60.lib", typical = "build/tc_slice/views/tc_slice_tt_025C_1v80.lib", fast = "build/tc_slice/views/tc_slice_ff_n40C_1v95.lib" }

