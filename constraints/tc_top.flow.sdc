create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# The layout leaves scan_en free, so that it gets its buffer tree and the
# shift paths are repaired, at the functional period, with the rest. test_mode
# is held at 0, because its reset bypass would otherwise time the AHB reset
# into core registers at the functional period.
set_case_analysis 0 [get_ports test_mode]

set_max_transition 1.5 [current_design]

# Sign-off holds clock pins to 150 ps at the typical corner, which the tree
# builder's leaves missed (193 ps). The layout aims at 180 ps at the slow
# corner, which is about 120 ps at the typical one.
set_max_transition 0.18 -clock_path [all_clocks]

source [file join [file dirname [info script]] tc_top.drivers.sdc]
source [file join [file dirname [info script]] tc_top.ports.sdc]

source [file join [file dirname [info script]] tc_top.spares.sdc]
