create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# The layout leaves scan_en and test_mode free, so that scan_en gets its
# buffer tree, the shift paths are repaired, at the functional period, with
# the rest, and the reset bypasses of test mode are timed under the bounds of
# tc_top.ports.sdc. test_mode itself changes only with the clocks stopped,
# and sign-off holds it constant in each mode, so its own launches are not
# timed here either.
set_false_path -from [get_ports test_mode]

set_max_transition 1.5 [current_design]

# Sign-off holds clock pins to 150 ps at the typical corner, which the tree
# builder's leaves missed (193 ps). The layout aims at 180 ps at the slow
# corner, which is about 120 ps at the typical one.
set_max_transition 0.18 -clock_path [all_clocks]

source [file join [file dirname [info script]] tc_top.drivers.sdc]
source [file join [file dirname [info script]] tc_top.ports.sdc]

# scan_en reaches the registers of both clocks. The layout counts its budget
# from the mean arrival of the clock of the register that it reaches, as
# scan_in[8]'s is for the hclk chain. Counted from core_clk's alone, the
# crossing bound of tc_top.ports.sdc takes the core tree's latency, which the
# port's delay carries, off the hclk registers' share and leaves them 1.4 ns.
# Sign-off holds scan_en constant in both modes and does not time it.
set_input_delay {*}$ahb_outside -max 5.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_outside -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks core_clk]

source [file join [file dirname [info script]] tc_top.spares.sdc]

# In test mode the core reset reaches the slices' registers through the
# bypass and the slices' reset pins. The slices' timing views count that pin
# from the slice's own clock, so the view gives the top the slice's clock
# insertion (2.8 ns at the slow corner) more than the flat path has. The
# layout holds the top's share to the bound less that insertion and 0.5 ns
# for extraction; flat timing judges the whole path.
set_max_delay 9.2 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_slice*/rst_n]
