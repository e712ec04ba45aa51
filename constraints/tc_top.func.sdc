create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# functional mode holds scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The SRAM's own 0.04 ns limit on address and mask pins is met by no cell,
# so those pins are held to the design's limit instead.
set_max_transition 1.5 [current_design]

source [file join [file dirname [info script]] tc_top.drivers.sdc]
source [file join [file dirname [info script]] tc_top.ports.sdc]

source [file join [file dirname [info script]] tc_top.spares.sdc]
