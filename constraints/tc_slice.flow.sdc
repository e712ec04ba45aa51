create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# the layout leaves scan_en and test_mode free, so that scan_en gets its buffer
# tree and the shift paths are timed, at the functional period, with the rest.

source [file join [file dirname [info script]] tc_slice.ports.sdc]
source [file join [file dirname [info script]] tc_slice.drivers.sdc]

source [file join [file dirname [info script]] tc_slice.spares.sdc]
