# Leaf buffers of a built tree take the smallest size that keeps the slew
# at their sinks within a limit and delays those sinks by no more than a
# given step, so that each leaf's drive follows its load and the tree's
# balance holds. Sizes stay within the buffer's own family.
set leaf_families {
  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} { return {} }
    lappend sinks [get_pins [[$iterm getInst] getName]/CLK]
  }
  return $sinks
}

proc sink_state {sinks} {
  set latest 0.0
  set slew 0.0
  foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  list $latest $slew
}

proc size_clock_leaves {nets max_slew max_later} {
  global leaf_families
  set db [ord::get_db]
  set resized [dict create]
  set leaves 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch]} continue
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} continue
    set master [[$driver getMaster] getName]
    set family {}
    foreach sizes $leaf_families {
      if {$master in $sizes} { set family $sizes }
    }
    if {![llength $family]} continue
    incr leaves

    lassign [sink_state $sinks] base_latest -
    foreach size $family {
      if {$size eq $master} break
      $driver swapMaster [$db findMaster $size]
      lassign [sink_state $sinks] latest slew
      if {$slew <= $max_slew && $latest - $base_latest <= $max_later} {
        dict incr resized "$master $size"
        break
      }
      $driver swapMaster [$db findMaster $master]
    }
  }
  dict for {change count} $resized {
    puts [format "clock leaves: %4d from %s to %s" $count {*}$change]
  }
  return [list $leaves $resized]
}
