# Probe of what power recovery could still give back on the routed top:
# the routed database on its own extraction, every cell free to be sized
# down or unbuffered while setup at the slow corner and hold at the fast
# one keep at least zero. Nothing is written back; the probe reports the
# cells and area that the recovery changed.
set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $flow_dir/libraries.tcl
read_db $results/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
# the flow's own extraction, or sign-off's where a folder of it is given
if {[info exists ::env(PROBE_SPEF_DIR)]} {
  read_spef -corner slow $::env(PROBE_SPEF_DIR)/ss_100C_1v60.spef
  read_spef -corner fast $::env(PROBE_SPEF_DIR)/ff_n40C_1v95.spef
} else {
  read_spef -corner slow $results/9_final.ss_100C_1v60.spef
  read_spef -corner fast $results/9_final.ff_n40C_1v95.spef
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
proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set found [$inst getName] [[$inst getMaster] getName] }
  return $found
}

set before_cells [masters]
set before_area [cell_area]
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
repair_timing -recover_power 100 -setup_margin 0.0 -verbose
set after_cells [masters]
set changed 0
dict for {name master} $before_cells {
  if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $master} { incr changed }
}
set added [expr {[dict size $after_cells] - [dict size $before_cells] + $changed}]
set out [open $reports/recover_probe.txt w]
puts $out [format "before: setup %.3f ns, hold %.3f ns, cell area %.0f um2" $before_setup $before_hold $before_area]
puts $out [format "after:  setup %.3f ns, hold %.3f ns, cell area %.0f um2" [sta::worst_slack -max] [sta::worst_slack -min] [cell_area]]
puts $out "cells removed or resized: $changed; cells in all before and after: [dict size $before_cells], [dict size $after_cells]"
close $out
puts [exec cat $reports/recover_probe.txt]
