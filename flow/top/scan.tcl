# chains 0 to 7 run through the slices, two in each, and chain 8 holds the
# hclk flops
set scan_core_clock core_clk
set scan_ahb_clock hclk
set scan_slice_chains 2
set scan_first_stage {*.stage1$*}
set scan_band_min 10.0
