# libraries
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# floorplan
# the core holds the first synthesis (167,748 um2 for 15,768 cells), the scan
# flops' extra 6.3 um2 for each of its 3,125 flops and about 6,000 um2 of taps
# at 50% utilization: 1354 sites by 229 rows, 622.84 by 622.88 um.
set site unithd
set core_sites 1354
set core_rows 229
set core_margin_x 2.30
set core_margin_y 2.72
set utilization_target 0.50

# routing
set min_routing_layer met1
set max_routing_layer met4

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin_layer met4
# the clock pin is wider than a via4 landing, so the top can drop onto it
# from met5 without touching the obstruction around it
set clock_pin_size {1.60 3.20}

# power grid
set rail_width 0.48
set strap_width 1.60
set strap_pitch 27.14

# scan
set scan_chains 2

# placement
set place_density 0.60
set place_seed 1

# spare groups: a 4 x 4 grid at about 156 um pitch
set spare_grid 4

# clock tree and repair
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set clock_max_skew 0.2
set hold_margin 0.1
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# routing
set route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set antenna_rounds 3
set route_hold_margin 0.15
set eco_hold_margin 0.05
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
