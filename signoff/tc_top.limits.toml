kind = "block"
kit = "sky130hd"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["in_lane*", "fast_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_lane*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 12.5]

[[goal]]
figure = "bench_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 300

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze: slices, SRAMs and the top's own cells at 50%
# utilization, the merge's band at its routed size, the lane and SRAM pin
# channels, and about 9% for pin gaps and rounding
[[goal]]
figure = "die_area_um2"
max = 4400000
