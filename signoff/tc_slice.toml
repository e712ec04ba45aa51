include = "signoff/tc_slice.limits.toml"
design = "designs/tc_slice.json"

# the top's buffer is part of the bench that tests the slice where it stands
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/tc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_slice.shift.sdc"]

[[timing.port]]
name = "core_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "rst_n"
input_ns = [0.3, 6.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 1.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*"
input_ns = [0.3, 8.1]
output_ns = [-0.2, 8.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[files]
synth = "build/synth/tc_slice/tc_slice.v"
def = "build/tc_slice/9_final.def"
gds = "build/tc_slice/tc_slice.gds"

# the slice routes met1 to met4, and the top joins its straps from met5
[routing]
top_layer = "met4"
top_supply_layer = "met4"

# scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, so the synthesized netlist has scan flops with open scan inputs and tied scan outputs"

# the slice has no reset multiplexer; test_mode stays in its ports so that
# every copy and the top share one scan interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset or clock multiplexer of its own, and test_mode is kept in its port list so that the top wires one scan interface to every copy"

# release 2.0: the power that the spares of release 1.1 cost is taken back,
# against release 1.1's 5.78 mW (slice-8)
[[goal]]
figure = "power_mw"
max = 5.50

# the slice's configuration bus at its own ports (interface, Slice
# configuration bus): cfg_rdata holds the last read's value through any
# writes, which no port of the top shows
[[extra_bench]]
top = "tc_slice_cfg_tb"
files = ["tests/benches/tc_slice_cfg_tb.sv"]
plusargs = ["+slice=0 +seed=1", "+slice=1 +seed=2"]
