# the flow's own extraction, or sign-off's where a folder of it is given
if {[info exists ::env(PROBE_SPEF_DIR)]} {
  read_spef -corner slow $::env(PROBE_SPEF_DIR)/ss_100C_1v60.spef
  read_spef -corner fast $::env(PROBE_SPEF_DIR)/ff_n40C_1v95.spef
} else {
  read_spef -corner slow $::env(RESULTS_DIR)/9_final.ss_100C_1v60.spef
  read_spef -corner fast $::env(RESULTS_DIR)/9_final.ff_n40C_1v95.spef
}

# cell area without fill, decap and tap cells, and each cell's master
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}
proc total_power {} {
  set total 0.0
  foreach inst [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::find_corner slow]] 3]}]
  }
  return [expr {$total * 1e3}]
}
proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set found [$inst getName] [[$inst getMaster] getName] }
  return $found
}

# every cell may be sized down or unbuffered while setup at the slow corner
# and hold at the fast one keep zero. The probe writes no database back.
set before_cells [masters]
set before_area [cell_area]
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
set before_power [total_power]
repair_timing -recover_power 100 -setup_margin 0.0 -verbose

set after_cells [masters]
set changed 0
dict for {name master} $before_cells {
  if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $master} { incr changed }
}
set report $::env(REPORTS_DIR)/recover_probe.txt
set out [open $report w]
puts $out [format "before: setup %.3f ns, hold %.3f ns, cell area %.0f um2" $before_setup $before_hold $before_area]
puts $out [format "after:  setup %.3f ns, hold %.3f ns, cell area %.0f um2" [sta::worst_slack -max] [sta::worst_slack -min] [cell_area]]
puts $out [format "power at ss with the tool's default activity, for comparison only: %.3f mW before, %.3f mW after" $before_power [total_power]]
puts $out "cells removed or resized: $changed; cells in all before and after: [dict size $before_cells], [dict size $after_cells]"
close $out
puts [exec cat $report]
