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
# detailed placement that follows legalizes it with the rest. The logic
# cells are dont_touch so that no repair takes them over. The flops and the
# clock gate stay free: they are ordinary sinks of the clock, which the tree
# builder refuses to reach through a dont_touch cell.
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

  # ties: inputs low, resets inactive
  set tie [lindex $members 0]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  foreach inst [lrange $members 1 end] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { $iterm connect $high }
        default { $iterm connect $low }
      }
    }
  }

  set fixed [list [$tie getName]]
  foreach inst [lrange $members 1 end] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { lappend fixed [$inst getName] }
  }
  set_dont_touch [get_cells $fixed]
  return $members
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
