create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_max_transition 1.5 [current_design]

# the timing models leave drivers and loads to the chip, because a driving
# cell of the slow library would be counted into every arc of every corner's
# model.
source [file join [file dirname [info script]] tc_top.ports.sdc]

source [file join [file dirname [info script]] tc_top.spares.sdc]
