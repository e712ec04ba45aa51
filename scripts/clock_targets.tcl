set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
if {![info exists ::env(FLAT_MODE)]} {
  set ::env(FLAT_MODE) func
}
source [file join [file dirname [info script]] flat_design.tcl]

# an option may tighten a limit, never relax it
proc limit {name value} {
  if {![info exists ::env($name)]} {
    return $value
  }
  set given $::env($name)
  if {![string is double -strict $given] || $given > $value} {
    note "FAIL $name = $given must be a number no larger than $value"
    finish 2
  }
  return $given
}
set max_insertion [limit CLOCK_MAX_INSERTION 6.0]
set max_skew [limit CLOCK_MAX_SKEW 0.7]
set max_tap_spread [limit CLOCK_MAX_TAP_SPREAD 0.15]
set max_hold_share [limit CLOCK_MAX_HOLD_SHARE 8.0]

# late arrival of the rising edge of core_clk, less that edge's own time
proc latency {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL" || $path eq ""} {
        continue
      }
      set source [$path start_path]
      if {[get_full_name [$source pin]] ne "core_clk" || [$source edge] ne "^"} {
        continue
      }
      set value [sta::time_sta_ui [expr {[$path arrival] - [$source arrival]}]]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end]
}

set failed 0
set missing 0
proc judge {name value limit unit} {
  if {$value eq ""} {
    note [format "%-22s not measured" $name]
    incr ::missing
    return
  }
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
  note [format "%-22s %8.3f %s (limit %s) %s" $name $value $unit $limit $verdict]
}

# flop and SRAM clock pins of core_clk
set flop_latency {}
set worst_flop ""
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match sky130_fd_sc_hd__* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set value [latency $pin]
  if {$value eq ""} {
    continue
  }
  lappend flop_latency $value
  if {$worst_flop eq "" || $value > [lindex $worst_flop 0]} {
    set worst_flop [list $value [get_full_name $pin]]
  }
}
set macro_latency {}
set worst_macro ""
foreach cell [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      continue
    }
    lappend macro_latency $value
    if {$worst_macro eq "" || $value > [lindex $worst_macro 0]} {
      set worst_macro [list $value [get_full_name $pin]]
    }
  }
}
if {![llength $flop_latency]} {
  note "FAIL no flop clock pin is reached by core_clk"
  finish 2
}
lassign [spread $flop_latency] earliest latest
note [format "flop clock pins %d, latency %.3f to %.3f ns, latest at %s" [llength $flop_latency] $earliest $latest [lindex $worst_flop 1]]
set insertion $latest
if {[llength $macro_latency]} {
  lassign [spread $macro_latency] macro_earliest macro_latest
  note [format "macro clock pins %d, latency %.3f to %.3f ns, latest at %s" [llength $macro_latency] $macro_earliest $macro_latest [lindex $worst_macro 1]]
  set insertion [expr {max($insertion, $macro_latest)}]
} elseif {[llength $slices]} {
  note "FAIL no macro clock pin is reached by core_clk"
  incr missing
}
judge insertion $insertion $max_insertion ns
judge skew [expr {$latest - $earliest}] $max_skew ns

# tap arrivals, taken at the leaf pins behind each slice's clock pin
set taps {}
foreach slice $slices {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $slice/core_clk] -filter "direction == input"] {
    if {![llength [$pin vertices]]} {
      continue
    }
    set value [latency $pin]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    note "$slice/core_clk has no timed load"
    continue
  }
  lappend taps [lindex [lsort -real $arrivals] end]
  note [format "tap %s/core_clk %.3f ns" $slice [lindex $taps end]]
}
if {[llength $taps] == 4} {
  lassign [spread $taps] first last
  judge "tap spread" [expr {$last - $first}] $max_tap_spread ns
} else {
  judge "tap spread" "" $max_tap_spread ns
}

# hold buffers, by the repair's instance names
set area [dict create]
set hold_area [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match sky130_fd_sc_hd__* $master] || [regexp {__(fill|tapvpwrvgnd|decap)_} $master]} {
    continue
  }
  set name [get_full_name $cell]
  set part [expr {[regexp {^(u_slice\d+)/} $name -> slice] && $slice in $slices ? "tc_slice" : $level}]
  set cell_area [get_property [get_lib_cells -of_objects $cell] area]
  if {![dict exists $area $part]} {
    dict set area $part 0.0
    dict set hold_area $part 0.0
  }
  dict set area $part [expr {[dict get $area $part] + $cell_area}]
  if {[regexp {^hold\d+$} [lindex [split $name /] end]]} {
    dict set hold_area $part [expr {[dict get $hold_area $part] + $cell_area}]
  }
}
set total_area 0.0
set total_hold 0.0
foreach part [dict keys $area] {
  set share [expr {100.0 * [dict get $hold_area $part] / [dict get $area $part]}]
  note [format "hold buffers in %-5s %10.1f of %10.1f um2, %.2f%%" $part [dict get $hold_area $part] [dict get $area $part] $share]
  set total_area [expr {$total_area + [dict get $area $part]}]
  set total_hold [expr {$total_hold + [dict get $hold_area $part]}]
}
judge "hold buffer share" [expr {100.0 * $total_hold / $total_area}] $max_hold_share %

if {$failed} {
  note "FAIL clock targets, $corner"
  finish 1
}
if {$parasitics ne "spef"} {
  note "INCOMPLETE figures without extracted parasitics of both levels"
  finish 2
}
if {$missing} {
  note "FAIL clock targets, $missing figures not measured"
  finish 2
}
note "PASS clock targets, $corner"
finish 0
