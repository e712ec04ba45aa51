# Timing of scan_en as a signal, flat across both levels on the sign-off
# runs' netlists and extraction. Sign-off holds scan_en constant in each
# mode, so none of its checks times the port. This one reads the mode's
# constraints, lifts their case analysis on scan_en, adds
# scan_enable.sdc and judges every path from scan_en, setup at a slow
# corner and hold at a fast one, against the port budget of the integration
# notes (5.0 ns late and 0.0 ns early, from the mean arrival of the clock of
# the register reached). scan_en changes between shift and capture with the
# clocks at the shift rate, so make scan-enable-timing runs it in mode
# shift; in mode func it measures whether scan_en could change at the
# functional rate. It fails on a negative slack, and when scan_en reaches
# fewer endpoints than SCAN_EN_MIN_ENDPOINTS. SCAN_EN_MAX_DELAY replaces the
# 5.0 ns budget, for the run that must fail.
set report_file [expr {[info exists ::env(SCAN_EN_REPORT)] ? $::env(SCAN_EN_REPORT) : ""}]
source [file join [file dirname [info script]] flat_design.tcl]
if {![llength $slices]} {
  note "FAIL the scan-enable check needs the netlists of both levels"
  finish 2
}
if {$mode ni {func shift}} {
  note "FAIL no scan-enable check in mode $mode"
  finish 2
}
set minimum [setting SCAN_EN_MIN_ENDPOINTS]
set port [get_ports scan_en]
run_step "scan enable constraints" {
  unset_case_analysis $port
  read_sdc [file join [file dirname [info script]] .. constraints scan_enable.sdc]
  if {[info exists ::env(SCAN_EN_MAX_DELAY)]} {
    foreach clock {core_clk hclk} {
      set_input_delay {*}[at_mean_arrival $clock] -max $::env(SCAN_EN_MAX_DELAY) -add_delay $port
    }
  }
}
note "scan_en free, budget [expr {[info exists ::env(SCAN_EN_MAX_DELAY)] ? $::env(SCAN_EN_MAX_DELAY) : 5.0}] ns late, 0.0 ns early"

set check [expr {[string match "ss_*" $corner] ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set count [llength $ends]
set failing 0
set worst ""
set by_clock [dict create]
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  if {$slack < 0} {
    incr failing
  }
  set clock [get_name [get_property $end endpoint_clock]]
  dict incr by_clock $clock
  if {$worst eq "" || $slack < [sta::time_sta_ui [$worst slack]]} {
    set worst $end
  }
}
dict for {clock n} $by_clock {
  note "endpoints of $clock: $n"
}
if {$worst eq ""} {
  note "FAIL scan_en reaches no endpoint"
  finish 1
}
note [format "%s of scan_en: worst slack %.3f ns at %s, %d of %d endpoints failing" $check \
  [sta::time_sta_ui [$worst slack]] [get_full_name [get_property $worst endpoint]] $failing $count]
if {$count < $minimum} {
  note "FAIL scan_en reaches $count endpoints, fewer than $minimum"
  finish 1
}
if {$failing} {
  note "FAIL scan enable timing, $corner, $mode: $failing endpoints miss $check"
  finish 1
}
note "PASS scan enable timing, $corner, $mode: $check of $count endpoints"
finish 0
