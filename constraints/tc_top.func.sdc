create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# functional mode holds scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tc_top.ports.sdc]
