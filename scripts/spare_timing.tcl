set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : ""}]
source [file join [file dirname [info script]] flat_design.tcl]
if {![llength $slices]} {
  note "FAIL the spare check needs the netlists of both levels"
  finish 2
}

# placed cells of a DEF: name -> {cell x y}, in microns
proc read_components {path} {
  set stream [open $path]
  set units 1000.0
  set cells [dict create]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} { set units [expr {double($value)}] }
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside} continue
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> name cell x y]} {
      dict set cells [string map {\\ {}} $name] [list $cell [expr {$x / $units}] [expr {$y / $units}]]
    }
  }
  close $stream
  return $cells
}

set top_cells [read_components [input_file SPARE_TOP_DEF]]
set slice_cells [read_components [input_file SPARE_SLICE_DEF]]
note "cells placed: top [dict size $top_cells], slice [dict size $slice_cells]"

# The check enables every group as a metal change would: GATE moves to the
# tie cell's high output. Then flop 0 of each group captures from the
# nearest register of its level (its Q to flop 0's SCD), and flop 1 launches
# into it (flop 1's Q to that register's SCD). The new links carry no
# extracted wire, which is the fast, pessimistic case for hold.
proc flop_cell {cell} {
  regexp {^sky130_fd_sc_hd__(s?df|s?edf|dfr|dfs|dfx|dfb)} $cell
}

set links {}
set groups 0
foreach level [list top {*}$slices] {
  if {$level eq "top"} {
    set cells $top_cells
    set prefix ""
  } else {
    set cells $slice_cells
    set prefix "$level/"
  }

  # registers of the level that core_clk reaches, with their place
  set registers {}
  dict for {name entry} $cells {
    lassign $entry cell x y
    if {[string match spare_* $name] || ![flop_cell $cell]} continue
    set pin [get_pins -quiet "$prefix$name/CLK"]
    if {$pin eq "" || [get_pins -quiet "$prefix$name/SCD"] eq ""} continue
    set clocks [get_property $pin clocks]
    if {"core_clk" ni [lmap clock $clocks { get_full_name $clock }]} continue
    lappend registers [list $name $x $y]
  }

  set used [dict create]
  dict for {name entry} $cells {
    if {![regexp {^(spare_[a-z]+_g[0-9]+)_sdlclkp_[0-9]+$} $name -> group]} continue
    lassign $entry - x y
    incr groups

    run_step "enable $prefix$group" {
      disconnect_pin "$prefix${group}_low" "$prefix$name/GATE"
      connect_pin "$prefix${group}_high" "$prefix$name/GATE"
    }

    set nearest ""
    foreach register $registers {
      lassign $register register_name rx ry
      if {[dict exists $used $register_name]} continue
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $register_name $distance] }
    }
    if {$nearest eq ""} {
      note "FAIL no register of core_clk near $prefix$group"
      finish 2
    }
    lassign $nearest register distance
    dict set used $register 1

    set capture "$prefix${group}_sdfrtp_2_0"
    set launch "$prefix${group}_sdfrtp_2_1"
    set register_q [get_full_name [get_nets -of_objects [get_pins "$prefix$register/Q"]]]
    set register_scd [get_full_name [get_nets -of_objects [get_pins "$prefix$register/SCD"]]]
    set link_net "$prefix${group}_link"
    run_step "links of $prefix$group" {
      disconnect_pin "$prefix${group}_low" "$capture/SCD"
      connect_pin $register_q "$capture/SCD"
      make_net $link_net
      connect_pin $link_net "$launch/Q"
      disconnect_pin $register_scd "$prefix$register/SCD"
      connect_pin $link_net "$prefix$register/SCD"
    }
    lappend links [list $prefix$group $prefix$register $distance "$capture/SCD" "$prefix$register/SCD"]
  }
}
note "groups enabled: $groups"
if {!$groups} {
  note "FAIL no spare group found"
  finish 2
}

# hold and setup of every link
proc link_slack {pin delay} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} { return "" }
  sta::time_sta_ui [$path slack]
}

set failed 0
set worst ""
note [format "%-36s %-52s %8s %9s %9s %9s" group register distance from_hold to_hold to_setup]
foreach link $links {
  lassign $link group register distance into_spare into_register
  set from_hold [link_slack $into_spare min]
  set to_hold [link_slack $into_register min]
  set to_setup [link_slack $into_register max]
  foreach value [list $from_hold $to_hold] {
    if {$value eq ""} {
      note "FAIL $group: a link is not timed"
      incr failed
    } elseif {$value < 0} {
      incr failed
    }
    if {$value ne "" && ($worst eq "" || $value < [lindex $worst 0])} { set worst [list $value $group] }
  }
  note [format "%-36s %-52s %8.1f %9.3f %9.3f %9s" $group $register $distance $from_hold $to_hold \
    [expr {$to_setup eq "" ? "-" : [format %.3f $to_setup]}]]
}
note [format "worst link hold %.3f ns at %s" {*}$worst]

# core skew with the spare flops clocked
proc latency {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL" || $path eq ""} continue
      set source [$path start_path]
      if {[get_full_name [$source pin]] ne "core_clk" || [$source edge] ne "^"} continue
      set value [sta::time_sta_ui [expr {[$path arrival] - [$source arrival]}]]
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
  }
  return $worst
}

set latencies {}
set spare_latencies {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match sky130_fd_sc_hd__* [get_property [$pin instance] ref_name]]} continue
  set value [latency $pin]
  if {$value eq ""} continue
  lappend latencies $value
  if {[string match *spare_* [get_full_name $pin]]} { lappend spare_latencies $value }
}
if {[llength $spare_latencies] != 2 * $groups} {
  note "FAIL [llength $spare_latencies] spare flops are clocked, expected [expr {2 * $groups}]"
  incr failed
}
set latencies [lsort -real $latencies]
set skew [expr {[lindex $latencies end] - [lindex $latencies 0]}]
set spare_latencies [lsort -real $spare_latencies]
note [format "core_clk flops %d, latency %.3f to %.3f ns, spare flops %.3f to %.3f ns" \
  [llength $latencies] [lindex $latencies 0] [lindex $latencies end] [lindex $spare_latencies 0] [lindex $spare_latencies end]]
if {$skew > 0.7} {
  note [format "core skew %.3f ns (limit 0.7) FAIL" $skew]
  incr failed
} else {
  note [format "core skew %.3f ns (limit 0.7) pass" $skew]
}

if {$failed} {
  note "FAIL spare timing, $corner, $mode: $failed faults"
  finish 1
}
note "PASS spare timing, $corner, $mode"
finish 0
