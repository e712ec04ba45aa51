# spare group contents: cell, count
set spare_logic {
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__xor2_1 1
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__clkbuf_4 1
}
set spare_registers {
  sky130_fd_sc_hd__sdfrtp_2 2
  sky130_fd_sc_hd__sdlclkp_2 1
}
set spare_tie sky130_fd_sc_hd__conb_1

# A group is created around its grid point in one row of cells, and the
# detailed placement that follows legalizes it with the rest. Its two flops
# take their clock from the group's own clock gate, whose GATE and SCE are
# tied low, so they never toggle and the tree sees one sink a group. Every
# spare cell is dont_touch, so that no repair resizes or takes it over; the
# clock step takes the gates off the clock before the tree is built and
# hangs them on it afterwards.
proc insert_spare_group {name x y clock_net} {
  global spare_logic spare_registers spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]

  set members {}
  foreach {cell count} [concat [list $spare_tie 1] $spare_logic $spare_registers] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    for {set index 0} {$index < $count} {incr index} {
      regsub {^sky130_fd_sc_hd__} $cell {} short
      set suffix [expr {$count > 1 ? "_$index" : ""}]
      lappend members [odb::dbInst_create $block $master ${name}_$short$suffix]
    }
  }

  # one row centred on the grid point
  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set left [expr {[ord::microns_to_dbu $x] - $width / 2}]
  set bottom [expr {[ord::microns_to_dbu $y] - [[[lindex $members 0] getMaster] getHeight] / 2}]
  foreach inst $members {
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }

  # ties: inputs low, resets inactive, flops behind the gate
  set tie [lindex $members 0]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set gated [odb::dbNet_create $block ${name}_gclk]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  foreach inst [lrange $members 1 end] {
    set gate_output [$inst findITerm GCLK]
    if {$gate_output ne "NULL"} {
      $gate_output connect $gated
      set clock $clock_net
    } else {
      set clock $gated
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock }
        RESET_B { $iterm connect $high }
        default { $iterm connect $low }
      }
    }
  }

  set_dont_touch [get_cells [lmap inst $members { $inst getName }]]
  return $members
}

# Once legalized, the groups stay where placement put them: the tree, the
# repairs and the router move no spare cell.
proc fix_spare_groups {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr count
  }
  return $count
}

# spare clock gates, found by name
proc spare_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_.*_sdlclkp_[0-9]+$} [$inst getName]]} { lappend gates $inst }
  }
  return $gates
}

# Before the tree is built every spare gate leaves the clock, so that the
# builder neither buffers the net behind it nor gives it a leaf of its own.
proc detach_spare_gates {} {
  set gates [spare_gates]
  foreach gate $gates {
    unset_dont_touch [get_cells [$gate getName]]
    [$gate findITerm CLK] disconnect
    set_dont_touch [get_cells [$gate getName]]
  }
  return [llength $gates]
}

# After the tree, each gate joins a leaf of the clock. Its flops, once
# enabled, are clocked at the leaf's arrival plus the gate's own delay, and
# that sum must come close to the arrival at the registers around the
# group, or a direct link between them misses hold at the fast corner.
# Leaves that drive registers are late by the gate's delay, and those that
# drive clock gates are early by a gate and the tree behind it, so a group
# that no leaf within spare_leaf_reach serves to the level's window gets a
# leaf of its own: one delay cell beside the gate, fed from an early leaf.
# The choice weighs the offset from the eight nearest registers against the
# wire to the leaf's nearest sink (0.2 ns for each 100 um). Arrivals are the
# late rising edge on placement estimates.
set spare_leaf_reach 100.0
set spare_leaf_cells {
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc connect_gate_clock {gate net} {
  unset_dont_touch [get_cells [$gate getName]]
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} { $clock disconnect }
  if {$net ne ""} { $clock connect $net }
  set_dont_touch [get_cells [$gate getName]]
}

# a delay cell beside the gate, fed by a leaf; returns the cell
proc add_spare_leaf {gate master_name leaf} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name clock_leaf_[string map {_sdlclkp_2 {}} [$gate getName]]
  set cell [odb::dbInst_create $block $master $name]
  set box [$gate getBBox]
  $cell setLocation [$box xMin] [expr {[$box yMax] + 0}]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$cell findITerm A] connect $leaf
  [$cell findITerm X] connect $output
  connect_gate_clock $gate $output
  return $cell
}

proc remove_spare_leaf {gate cell} {
  set output [[$cell findITerm X] getNet]
  connect_gate_clock $gate ""
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

proc gate_flop_clock {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { return $iterm }
  }
}

proc attach_spare_gates {clock_nets clock window} {
  global spare_leaf_reach spare_leaf_cells
  set gates [spare_gates]

  # registers of the clock, with their place and arrival
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[string match spare_* $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set iterm [$inst findITerm CLK]
    set arrival [pin_arrival $iterm]
    if {$arrival eq ""} continue
    lappend registers [list {*}[pin_centre $iterm] $arrival]
  }
  if {![llength $registers]} { error "spares: no register of $clock is clocked" }

  # leaves: nets of the tree whose loads are register or gate clock pins
  set leaves {}
  foreach net $clock_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$inst getName]]} continue
      set arrival [pin_arrival $iterm]
      if {$arrival eq ""} continue
      lappend sinks [list {*}[pin_centre $iterm] $arrival]
    }
    if {[llength $sinks]} { lappend leaves [list $net $sinks] }
  }

  # the gate's own delay and each delay cell's, from the first gate on the
  # first leaf
  set probe [lindex $gates 0]
  set probe_leaf [lindex $leaves 0 0]
  connect_gate_clock $probe $probe_leaf
  set gate_delay [expr {[pin_arrival [gate_flop_clock $probe]] - [pin_arrival [$probe findITerm CLK]]}]
  set cell_delay [dict create]
  foreach master $spare_leaf_cells {
    set cell [add_spare_leaf $probe $master $probe_leaf]
    estimate_parasitics -placement
    dict set cell_delay $master [expr {[pin_arrival [$probe findITerm CLK]] - [pin_arrival [$cell findITerm A]]}]
    remove_spare_leaf $probe $cell
  }
  estimate_parasitics -placement

  set lines {}
  set worst_offset 0.0
  set farthest 0.0
  set own 0
  foreach gate $gates {
    lassign [pin_centre [$gate findITerm CLK]] x y

    set near {}
    foreach register $registers {
      lassign $register rx ry arrival
      lappend near [list [expr {abs($rx - $x) + abs($ry - $y)}] $arrival]
    }
    set near [lrange [lsort -real -index 0 $near] 0 7]
    set target [expr {[tcl::mathop::+ {*}[lmap item $near { lindex $item 1 }]] / [llength $near]}]

    # each leaf with its nearest sink
    set options {}
    foreach leaf $leaves {
      lassign $leaf net sinks
      set nearest ""
      foreach sink $sinks {
        lassign $sink sx sy arrival
        set distance [ord::dbu_to_microns [expr {abs($sx - $x) + abs($sy - $y)}]]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $arrival] }
      }
      lappend options [list $net {*}$nearest]
    }

    # a leaf as it stands
    set best ""
    foreach option $options {
      lassign $option net distance arrival
      set offset [expr {$arrival + $gate_delay - $target}]
      set cost [expr {abs($offset) + 0.002 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $distance $offset ""] }
    }

    # or a delay cell on a leaf nearby
    lassign $best - - distance offset
    if {$distance > $spare_leaf_reach || abs($offset) > $window} {
      foreach option $options {
        lassign $option net distance arrival
        if {$distance > $spare_leaf_reach} continue
        dict for {master delay} $cell_delay {
          set offset [expr {$arrival + $delay + $gate_delay - $target}]
          set cost [expr {abs($offset) + 0.002 * $distance}]
          if {$cost < [lindex $best 0]} { set best [list $cost $net $distance $offset $master] }
        }
      }
    }

    lassign $best - net distance offset master
    if {$master eq ""} {
      connect_gate_clock $gate $net
      set via [$net getName]
    } else {
      set cell [add_spare_leaf $gate $master $net]
      set_dont_touch [get_cells [$cell getName]]
      set via "[$net getName] ($master)"
      incr own
    }
    set farthest [expr {max($farthest, $distance)}]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
    lappend lines [format "%-32s %-60s %8.1f %8.3f" [$gate getName] $via $distance $offset]
  }
  return [list $gate_delay $farthest $worst_offset $own $lines]
}

# arrival at the spare flops against the eight nearest registers, once the
# gates are on the tree
proc spare_offsets {clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[string match spare_* $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set iterm [$inst findITerm CLK]
    set arrival [pin_arrival $iterm]
    if {$arrival eq ""} continue
    lappend registers [list {*}[pin_centre $iterm] $arrival]
  }
  set lines {}
  set worst 0.0
  foreach gate [spare_gates] {
    lassign [pin_centre [$gate findITerm CLK]] x y
    set near {}
    foreach register $registers {
      lassign $register rx ry arrival
      lappend near [list [expr {abs($rx - $x) + abs($ry - $y)}] $arrival]
    }
    set near [lrange [lsort -real -index 0 $near] 0 7]
    set target [expr {[tcl::mathop::+ {*}[lmap item $near { lindex $item 1 }]] / [llength $near]}]
    set offset [expr {[pin_arrival [gate_flop_clock $gate]] - $target}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    set net [[$gate findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]" }
    }
    lappend lines [format "%-32s %-60s %8.3f" [$gate getName] $driver $offset]
  }
  return [list $worst $lines]
}

# The top's tree builder takes the spare gates as sinks, and balances each
# to the delay behind it, so they are free of dont_touch while it runs.
proc release_spare_gates {} {
  foreach gate [spare_gates] { unset_dont_touch [get_cells [$gate getName]] }
}

proc hold_spare_gates {} {
  foreach gate [spare_gates] { set_dont_touch [get_cells [$gate getName]] }
}

# nets of a clock's tree below a net: through buffers and inverters, and
# through the design's own clock gates where asked, never through a spare
# gate or a hard macro
proc clock_tree_nets {net {through_gates 0}} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gated [$inst findITerm GCLK]
      if {$through_gates && $gated ne "NULL" && ![string match spare_* [$inst getName]] && [$gated getNet] ne "NULL"} {
        lappend nets [$gated getNet]
        lappend queue [$gated getNet]
        continue
      }
      if {[$master isBlock] || $gated ne "NULL" || [$inst findITerm A] eq "NULL"} continue
      set inputs 0
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} { incr inputs }
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
      if {$inputs != 1 || $output eq "" || $output eq "NULL"} continue
      lappend nets $output
      lappend queue $output
    }
  }
  return $nets
}

proc write_spare_clock_report {path lines} {
  set file [open $path w]
  puts $file "gate leaf offset_ns"
  foreach line $lines { puts $file $line }
  close $file
}

# The reach of a group is the routed (Manhattan) length from a logic cell to
# the nearest group centre, over every cell in the given regions.
proc write_spare_report {path regions} {
  set block [ord::get_db_block]
  set groups [dict create]
  set counts [dict create]
  set lines {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_g[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend groups $group [list $x $y]
    set cell [[$inst getMaster] getName]
    dict incr counts $cell
    lappend lines [format "%-44s %-28s %10.3f %10.3f" [$inst getName] $cell \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  if {![dict size $groups]} { error "spares: no spare group in the design" }

  set centres {}
  dict for {group points} $groups {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    lappend centres [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  # logic cells: neither spare, tap, fill nor hard macro
  set worst 0.0
  set worst_cell ""
  set logic_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^spare_} [$inst getName]] || [regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inside 0
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
    }
    if {!$inside} continue
    incr logic_cells
    set nearest 1e9
    foreach centre $centres {
      lassign $centre - gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }

  set file [open $path w]
  puts $file [format "groups %d" [dict size $groups]]
  puts $file [format "spare_cells %d" [llength $lines]]
  puts $file [format "logic_cells_in_regions %d" $logic_cells]
  puts $file [format "largest_reach_um %.1f (%s)" $worst $worst_cell]
  puts $file ""
  puts $file "cell count"
  dict for {cell count} $counts { puts $file [format "%-28s %4d" $cell $count] }
  puts $file ""
  puts $file "group centre_x centre_y"
  foreach centre $centres { puts $file [format "%-28s %10.3f %10.3f" {*}$centre] }
  puts $file ""
  puts $file "instance cell x y"
  foreach line $lines { puts $file $line }
  close $file
  puts [format "spares: %d groups, %d cells, largest reach %.1f um from %s" \
    [dict size $groups] [llength $lines] $worst $worst_cell]
}
