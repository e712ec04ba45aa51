include = "signoff/tc_top.limits.toml"
design = "designs/tc_top.json"

# the layout folder, which a trial layout can replace with -D top_build=...
[vars]
top_build = "build/tc_top"

# the layout's copy of the SRAM's LEF gives its inputs a gate area for the
# antenna check, and the macro is timed at each corner with a view of its
# own, named by the corner's full name, which flow/common/sram_views.py
# derives from the typical one (the specification, Buffer)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { ss_100C_1v60 = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", tt_025C_1v80 = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", ff_n40C_1v95 = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["u_stream.u_buffer.u_sram*.u_macro/addr0*", "u_stream.u_buffer.u_sram*.u_macro/addr1*", "u_stream.u_buffer.u_sram*.u_macro/wmask0*"]
reason = "the SRAM's view limits address and mask transitions to 0.04 ns, which no cell of the library drives; the SDC's 1.5 ns limit holds them instead"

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
def = "$top_build/9_final.def"
gds = "$top_build/tc_top.gds"

[routing]
top_layer = "met5"

# feed points at the west and east ends of every met5 strap, as written by
# flow/top/pdn.tcl into the build's power_sources.toml
[power]
sources.VDD = [["met5", 2.00, 1738.13], ["met5", 2453.02, 1738.13], ["met5", 2.00, 1696.94], ["met5", 2453.02, 1696.94], ["met5", 2.00, 1655.75], ["met5", 2453.02, 1655.75], ["met5", 2.00, 1614.56], ["met5", 2453.02, 1614.56], ["met5", 2.00, 1573.37], ["met5", 2453.02, 1573.37], ["met5", 2.00, 1532.18], ["met5", 2453.02, 1532.18], ["met5", 2.00, 1490.99], ["met5", 2453.02, 1490.99], ["met5", 2.00, 1449.80], ["met5", 2453.02, 1449.80], ["met5", 2.00, 1408.61], ["met5", 2453.02, 1408.61], ["met5", 2.00, 1367.42], ["met5", 2453.02, 1367.42], ["met5", 2.00, 1326.23], ["met5", 2453.02, 1326.23], ["met5", 2.00, 1285.04], ["met5", 2453.02, 1285.04], ["met5", 2.00, 1243.85], ["met5", 2453.02, 1243.85], ["met5", 2.00, 1202.66], ["met5", 2453.02, 1202.66], ["met5", 2.00, 1161.47], ["met5", 2453.02, 1161.47], ["met5", 2.00, 1120.28], ["met5", 2453.02, 1120.28], ["met5", 2.00, 1079.09], ["met5", 2453.02, 1079.09], ["met5", 2.00, 1037.90], ["met5", 2453.02, 1037.90], ["met5", 2.00, 996.71], ["met5", 2453.02, 996.71], ["met5", 2.00, 955.52], ["met5", 2453.02, 955.52], ["met5", 2.00, 914.33], ["met5", 2453.02, 914.33], ["met5", 2.00, 873.14], ["met5", 2453.02, 873.14], ["met5", 2.00, 831.95], ["met5", 2453.02, 831.95], ["met5", 2.00, 790.76], ["met5", 2453.02, 790.76], ["met5", 2.00, 749.57], ["met5", 2453.02, 749.57], ["met5", 2.00, 708.38], ["met5", 2453.02, 708.38], ["met5", 2.00, 667.19], ["met5", 2453.02, 667.19], ["met5", 2.00, 626.00], ["met5", 2453.02, 626.00], ["met5", 2.00, 584.81], ["met5", 2453.02, 584.81], ["met5", 2.00, 543.62], ["met5", 2453.02, 543.62], ["met5", 2.00, 502.43], ["met5", 2453.02, 502.43], ["met5", 2.00, 461.24], ["met5", 2453.02, 461.24], ["met5", 2.00, 420.05], ["met5", 2453.02, 420.05], ["met5", 2.00, 378.86], ["met5", 2453.02, 378.86], ["met5", 2.00, 337.67], ["met5", 2453.02, 337.67], ["met5", 2.00, 296.48], ["met5", 2453.02, 296.48], ["met5", 2.00, 255.29], ["met5", 2453.02, 255.29], ["met5", 2.00, 214.10], ["met5", 2453.02, 214.10], ["met5", 2.00, 172.91], ["met5", 2453.02, 172.91], ["met5", 2.00, 131.72], ["met5", 2453.02, 131.72], ["met5", 2.00, 90.53], ["met5", 2453.02, 90.53], ["met5", 2.00, 49.34], ["met5", 2453.02, 49.34]]
sources.VSS = [["met5", 2.00, 1717.54], ["met5", 2453.02, 1717.54], ["met5", 2.00, 1676.35], ["met5", 2453.02, 1676.35], ["met5", 2.00, 1635.15], ["met5", 2453.02, 1635.15], ["met5", 2.00, 1593.96], ["met5", 2453.02, 1593.96], ["met5", 2.00, 1552.78], ["met5", 2453.02, 1552.78], ["met5", 2.00, 1511.59], ["met5", 2453.02, 1511.59], ["met5", 2.00, 1470.39], ["met5", 2453.02, 1470.39], ["met5", 2.00, 1429.20], ["met5", 2453.02, 1429.20], ["met5", 2.00, 1388.02], ["met5", 2453.02, 1388.02], ["met5", 2.00, 1346.83], ["met5", 2453.02, 1346.83], ["met5", 2.00, 1305.63], ["met5", 2453.02, 1305.63], ["met5", 2.00, 1264.44], ["met5", 2453.02, 1264.44], ["met5", 2.00, 1223.26], ["met5", 2453.02, 1223.26], ["met5", 2.00, 1182.07], ["met5", 2453.02, 1182.07], ["met5", 2.00, 1140.88], ["met5", 2453.02, 1140.88], ["met5", 2.00, 1099.68], ["met5", 2453.02, 1099.68], ["met5", 2.00, 1058.49], ["met5", 2453.02, 1058.49], ["met5", 2.00, 1017.30], ["met5", 2453.02, 1017.30], ["met5", 2.00, 976.12], ["met5", 2453.02, 976.12], ["met5", 2.00, 934.92], ["met5", 2453.02, 934.92], ["met5", 2.00, 893.74], ["met5", 2453.02, 893.74], ["met5", 2.00, 852.54], ["met5", 2453.02, 852.54], ["met5", 2.00, 811.36], ["met5", 2453.02, 811.36], ["met5", 2.00, 770.16], ["met5", 2453.02, 770.16], ["met5", 2.00, 728.98], ["met5", 2453.02, 728.98], ["met5", 2.00, 687.78], ["met5", 2453.02, 687.78], ["met5", 2.00, 646.60], ["met5", 2453.02, 646.60], ["met5", 2.00, 605.40], ["met5", 2453.02, 605.40], ["met5", 2.00, 564.22], ["met5", 2453.02, 564.22], ["met5", 2.00, 523.02], ["met5", 2453.02, 523.02], ["met5", 2.00, 481.83], ["met5", 2453.02, 481.83], ["met5", 2.00, 440.64], ["met5", 2453.02, 440.64], ["met5", 2.00, 399.45], ["met5", 2453.02, 399.45], ["met5", 2.00, 358.26], ["met5", 2453.02, 358.26], ["met5", 2.00, 317.07], ["met5", 2453.02, 317.07], ["met5", 2.00, 275.88], ["met5", 2453.02, 275.88], ["met5", 2.00, 234.69], ["met5", 2453.02, 234.69], ["met5", 2.00, 193.50], ["met5", 2453.02, 193.50], ["met5", 2.00, 152.31], ["met5", 2453.02, 152.31], ["met5", 2.00, 111.12], ["met5", 2453.02, 111.12], ["met5", 2.00, 69.94], ["met5", 2453.02, 69.94], ["met5", 2.00, 28.75], ["met5", 2453.02, 28.75]]

# scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, "u_slice0/scan_in[0]" = 0, "u_slice0/scan_in[1]" = 0, "u_slice1/scan_in[0]" = 0, "u_slice1/scan_in[1]" = 0, "u_slice2/scan_in[0]" = 0, "u_slice2/scan_in[1]" = 0, "u_slice3/scan_in[0]" = 0, "u_slice3/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the nine scan chains are stitched by location after global placement, through the slices' own chains, so the synthesized netlist has open scan inputs and tied scan outputs, and each slice's scan inputs come from the top's last flop of its chain instead of the port; with scan_en at 0 the slices ignore them"

# the slice is hardened once and placed four times; its views come from the
# slice's own layout (make views-slice)
[[macro]]
name = "tc_slice"
lef = "build/tc_slice/views/tc_slice.lef"
gds = "build/tc_slice/tc_slice.gds"
lib = { slow = "build/tc_slice/views/tc_slice_ss_100C_1v60.lib", typical = "build/tc_slice/views/tc_slice_tt_025C_1v80.lib", fast = "build/tc_slice/views/tc_slice_ff_n40C_1v95.lib" }


# the bridge: a four-phase handshake through two-flop synchronizers, and
# address, data and direction registers that hold still while the request
# is high, so each side captures them only after its synchronized request
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ahb.request", "u_bridge_core.acknowledge", "u_bridge_core.armed"]
reason = "the bridge's request, acknowledge and armed flags each pass a two-flop synchronizer (tc_sync, tc_sync_no_reset) into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_ahb.bridge_wdata", "u_bridge_ahb.bridge_write", "u_bridge_ahb.bridge_address", "u_bridge_core.bridge_rdata"]
reason = "held from before the request rises until the acknowledge is seen, and read by the other side only in the cycle that follows its synchronized request or acknowledge"

# resets: the core reset is asserted at once and released through a
# synchronizer of its own clock, and each reset reaches the other clock only
# as data through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_bridge_core.u_ahb_reset_sync.stage1"]
modes = ["func"]
reason = "the core half samples the AHB reset as data in a two-flop synchronizer on core_clk (tc_sync), which the core reset clears"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.root", "u_core_reset.u_sync.q", "u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset is asserted at once and released through a two-flop synchronizer on core_clk, then through the registered root of the core's reset tree; the AHB half sees it only through the armed flag's synchronizer"

# the stream frame by frame across restarts of the count and CONTROL writes:
# event numbers, frame limits and each frame's cells
[[extra_bench]]
top = "tc_top_stream_tb"
files = ["tests/benches/tc_top_stream_tb.sv"]
plusargs = ["+test=restart", "+test=step_1", "+test=step_2", "+test=step_3", "+test=wrap"]

# AHB inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "an AHB-Lite slave with single zero-wait transfers needs no burst or protection information, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register is wider than 10 bits, and bits that a register does not list are ignored on writes"

# release 2.0: the power and area that the spares of release 1.1 cost are
# taken back, against release 1.1's 88.55 mW and 517,656 um2 (top-18)
[[goal]]
figure = "power_mw"
max = 85.5

[[goal]]
figure = "cell_area_um2"
max = 500000
