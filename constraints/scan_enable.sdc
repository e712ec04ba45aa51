# scan_en timed as a signal, for the project's scan-enable check
# (scripts/scan_enable_timing.tcl), which reads this file after a mode's
# constraints and lifts their case analysis on scan_en.
# tc_top.ports.sdc gives scan_en its budget against core_clk; the registers
# of hclk take the same budget against hclk's mean arrival, and the paths
# counted from the other clock are not timed, as in the layout's
# constraints (tc_top.flow.sdc).
set_input_delay {*}[at_mean_arrival hclk] -max 5.0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks core_clk]
