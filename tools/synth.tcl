set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# libraries
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# scan flops are kept out so that every flop of the netlist has a scan twin to
# swap to after the floorplan, and enable flops too, whose twin is 0.2 ns slower.
set barred {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dfbb*
}
read_liberty -dont_use $barred $cell_lib
foreach lib [split $::env(SYNTH_MACRO_LIBS)] { read_liberty $lib }
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [split $::env(SYNTH_MACRO_LEFS)] { read_lef $lef }

# sources
foreach module [split $::env(SYNTH_BLACKBOXES)] { read_rtl -blackbox $module }
read_rtl -top $top -include rtl {*}[split $::env(SYNTH_FILES)]

# registers stay as written, for the sign-off structure check and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [split $::env(SYNTH_RESETS)]

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
write_netlist $out_dir/$top.v
