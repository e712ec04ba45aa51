create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# functional mode holds scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tc_slice.ports.sdc]
source [file join [file dirname [info script]] tc_slice.drivers.sdc]

source [file join [file dirname [info script]] tc_slice.spares.sdc]
