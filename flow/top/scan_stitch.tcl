# Chains are stitched by place, after the first global placement. Falling-edge
# flops go last, so that no chain needs a lockup latch. No chain hands a
# synchronizer's first stage to a port or to a slice, because the crossing
# check would see that stage fan out.
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]
set band_min [ord::microns_to_dbu $scan_band_min]

proc location {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc wire_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr length [distance [lindex $points $i-1] [lindex $points $i]]
  }
  return $length
}

# the clock port behind a net, through gates and buffers, and whether the
# path inverts
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set ports [$net getBTerms]
  if {[llength $ports]} {
    return [set clock_roots($name) [list [[lindex $ports 0] getName] 0]]
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    error "scan stitch: clock net $name has no driver"
  }
  set gate [$driver findITerm CLK]
  if {$gate ne "NULL"} {
    return [set clock_roots($name) [clock_root [$gate getNet]]]
  }
  set inputs [lmap iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
  }]
  if {[llength $inputs] != 1} {
    error "scan stitch: clock net $name is driven by [$driver getName], which is no buffer"
  }
  lassign [clock_root [[lindex $inputs 0] getNet]] port inverted
  set inverted [expr {$inverted ^ [string match *inv* [[$driver getMaster] getName]]}]
  set clock_roots($name) [list $port $inverted]
}

# scan flops of the top: {inst x y falling first_stage}
set core_flops {}
set ahb_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  lassign [clock_root [[$inst findITerm CLK] getNet]] clock inverted
  set falling [expr {[regexp {df[a-z]*n_[0-9]+$} [$master getName]] ^ $inverted}]
  set first_stage [string match $scan_first_stage [$inst getName]]
  lassign [$inst getLocation] x y
  set flop [list $inst $x $y $falling $first_stage]
  if {$clock eq $scan_core_clock} {
    lappend core_flops $flop
  } elseif {$clock eq $scan_ahb_clock} {
    lappend ahb_flops $flop
  } else {
    error "scan stitch: [$inst getName] is clocked from $clock"
  }
}

# slices in the order of their number
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    regexp {([0-9]+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
set slices [lmap item [lsort -integer -index 0 $slices] { lindex $item 1 }]
set core_chains [expr {[llength $slices] * $scan_slice_chains}]
set ahb_chain $core_chains
if {[$block findBTerm "scan_in\[$ahb_chain\]"] eq "NULL"} {
  error "scan stitch: no scan_in\[$ahb_chain\] for the $scan_ahb_clock chain"
}

proc bounds {flops} {
  set xs [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
  set ys [lsort -integer [lmap flop $flops { lindex $flop 2 }]]
  list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}

# index of the longer side of a group in its records, 1 for x and 2 for y
proc long_axis {flops} {
  lassign [bounds $flops] x0 y0 x1 y1
  expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}
}

# equal shares by recursive bisection across the longer side
proc bisect {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set sorted [lsort -integer -index [long_axis $flops] $flops]
  set half [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $half / $parts}]
  concat [bisect [lrange $sorted 0 $cut-1] $half] [bisect [lrange $sorted $cut end] [expr {$parts - $half}]]
}

# a snake of bands across the group's longer side, from the end nearer one
# point to the end nearer the other
proc snake {flops from to} {
  global band_min
  if {[llength $flops] < 2} {
    return $flops
  }
  set along [long_axis $flops]
  set across [expr {3 - $along}]
  lassign [bounds $flops] x0 y0 x1 y1
  set length [expr {max(1, $along == 1 ? $x1 - $x0 : $y1 - $y0)}]
  set width [expr {max(1, $along == 1 ? $y1 - $y0 : $x1 - $x0)}]
  set band [expr {max($band_min, int(sqrt(2.0 * $length * $width / [llength $flops])))}]
  set low [expr {$along == 1 ? $x0 : $y0}]
  set high [expr {$along == 1 ? $x1 : $y1}]
  set middle [expr {($along == 1 ? $y0 + $y1 : $x0 + $x1) / 2}]
  set rising [expr {[lindex $to $along-1] >= [lindex $from $along-1]}]
  set start_low [expr {[lindex $from $across-1] < $middle}]
  set keyed {}
  foreach flop $flops {
    set position [lindex $flop $along]
    set row [expr {$rising ? ($position - $low) / $band : ($high - $position) / $band}]
    set side [lindex $flop $across]
    lappend keyed [list $row [expr {($row % 2 == 0) == $start_low ? $side : -$side}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc points {flops} {
  lmap flop $flops { lrange $flop 1 2 }
}

proc nearest_path {flops from} {
  lassign $from x y
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set i 0
    foreach flop $flops {
      set gap [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $i
        set best_distance $gap
      }
      incr i
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set flops [lreplace $flops $best $best]
    lassign [lrange $flop 1 2] x y
  }
  return $path
}

# The snake suits an evenly filled group, the nearest-neighbour path a
# scattered one. The shorter wire decides.
proc order_segment {flops from to} {
  set snake [snake $flops $from $to]
  set nearest [nearest_path $flops $from]
  if {[wire_length [concat [list $from] [points $nearest] [list $to]]] < [wire_length [concat [list $from] [points $snake] [list $to]]]} {
    return $nearest
  }
  return $snake
}

# The top's flops of a chain can go ahead of its slice, after it, or half on
# the way in and half on the way out. The shortest wire decides.
proc plan_chain {flops start slice_in slice_out finish} {
  set sorted [lsort -integer -index [expr {3 - [long_axis $flops]}] $flops]
  set middle [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 $middle-1]
  set second [lrange $sorted $middle end]
  set options [list \
    [list [order_segment $flops $start $slice_in] {}] \
    [list {} [order_segment $flops $slice_out $finish]] \
    [list [order_segment $first $start $slice_in] [order_segment $second $slice_out $finish]] \
    [list [order_segment $second $start $slice_in] [order_segment $first $slice_out $finish]]]
  set best {}
  foreach option $options {
    lassign $option before after
    set wire [expr {[wire_length [concat [list $start] [points $before] [list $slice_in]]] \
      + [wire_length [concat [list $slice_out] [points $after] [list $finish]]]}]
    if {$best eq {} || $wire < [lindex $best 0]} {
      set best [list $wire $before $after]
    }
  }
  return $best
}

# moves the last flop that is no first stage to the end of a segment
proc avoid_first_stage {segment} {
  set last [expr {[llength $segment] - 1}]
  for {set i $last} {$i >= 0 && [lindex $segment $i 4]} {incr i -1} {}
  if {$i < 0 && $last >= 0} {
    error "scan stitch: a segment holds only synchronizer first stages"
  }
  if {$i >= 0 && $i < $last} {
    set segment [concat [lreplace $segment $i $i] [list [lindex $segment $i]]]
  }
  return $segment
}

# removes the buffers and constants that drove a net no longer read
proc prune {net} {
  if {[llength [$net getBTerms]]} return
  set driver {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq {}} return
  set master [$driver getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} return
    lappend inputs [$iterm getNet]
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    prune $input
  }
}

proc chain_segment {chain previous flops} {
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }
  return $previous
}

# shares of the core flops, matched to the chains that pass nearest
set regions [bisect $core_flops $core_chains]
set costs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set slice [lindex $slices [expr {$chain / $scan_slice_chains}]]
  set pin [expr {$chain % $scan_slice_chains}]
  set port [location [$block findBTerm "scan_in\[$chain\]"]]
  set entry [location [$slice findITerm "scan_in\[$pin\]"]]
  for {set region 0} {$region < $core_chains} {incr region} {
    lassign [bounds [lindex $regions $region]] x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict set costs $chain $region [expr {[distance $port $centre] + [distance $centre $entry]}]
  }
}

proc best_match {costs chains regions} {
  if {![llength $chains]} {
    return {0 {}}
  }
  set best {}
  foreach region $regions {
    lassign [best_match $costs [lrange $chains 1 end] [lsearch -all -inline -not -exact $regions $region]] cost rest
    set cost [expr {$cost + [dict get $costs [lindex $chains 0] $region]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost [linsert $rest 0 $region]]
    }
  }
  return $best
}
set indices {}
for {set i 0} {$i < $core_chains} {incr i} {
  lappend indices $i
}
set match [lindex [best_match $costs $indices $indices] 1]

# the ports' old drivers and the slices' old scan wires go
for {set chain 0} {$chain <= $ahb_chain} {incr chain} {
  set pins [list [$block findBTerm "scan_out\[$chain\]"]]
  if {$chain < $core_chains} {
    set slice [lindex $slices [expr {$chain / $scan_slice_chains}]]
    set pin [expr {$chain % $scan_slice_chains}]
    lappend pins [$slice findITerm "scan_out\[$pin\]"] [$slice findITerm "scan_in\[$pin\]"]
  }
  foreach pin $pins {
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
      prune $old
    }
  }
}

# stitch
set reports $::env(REPORTS_DIR)
file mkdir $reports
set summary [open $reports/scan_chains.txt w]
set listing [open $reports/scan_order.txt w]
for {set chain 0} {$chain <= $ahb_chain} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set start [location $scan_in]
  set finish [location $scan_out]
  if {$chain < $core_chains} {
    set flops [lindex $regions [lindex $match $chain]]
    set slice [lindex $slices [expr {$chain / $scan_slice_chains}]]
    set pin [expr {$chain % $scan_slice_chains}]
    set slice_in [$slice findITerm "scan_in\[$pin\]"]
    set slice_out [$slice findITerm "scan_out\[$pin\]"]
    set slice_entry [location $slice_in]
    set slice_exit [location $slice_out]
  } else {
    # the hclk chain turns at the corner of its group farthest from its ports
    set flops $ahb_flops
    lassign [bounds $flops] x0 y0 x1 y1
    set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y0] [list $x1 $y1]]
    set slice_entry [lindex [lsort -integer -index 0 [lmap corner $corners { list [distance $start $corner] $corner }]] end 1]
    set slice_exit $slice_entry
  }
  lassign [plan_chain $flops $start $slice_entry $slice_exit $finish] wire before after

  set falling [lmap flop [concat $before $after] { if {[lindex $flop 3]} { set flop } else continue }]
  set before [avoid_first_stage [lmap flop $before { if {[lindex $flop 3]} continue else { set flop } }]]
  set after [lmap flop $after { if {[lindex $flop 3]} continue else { set flop } }]
  if {[llength $falling]} {
    set after [concat $after [avoid_first_stage $falling]]
  } else {
    set after [avoid_first_stage $after]
  }

  puts $listing "$chain port [$scan_in getName]"
  set previous [chain_segment $chain [$scan_in getNet] $before]
  foreach flop $before {
    puts $listing "$chain flop [[lindex $flop 0] getName]"
  }
  if {$chain < $core_chains} {
    $slice_in connect $previous
    set previous [odb::dbNet_create $block "scan_chain${chain}_[$slice getName]_out"]
    $slice_out connect $previous
    puts $listing "$chain slice [$slice getName] $pin"
    set through "[$slice getName] $pin"
  } else {
    set through "none -"
  }
  set previous [chain_segment $chain $previous $after]
  foreach flop $after {
    puts $listing "$chain flop [[lindex $flop 0] getName]"
  }
  $scan_out connect $previous
  puts $listing "$chain port [$scan_out getName]"

  set wire [expr {[wire_length [concat [list $start] [points $before] [list $slice_entry]]] \
    + [wire_length [concat [list $slice_exit] [points $after] [list $finish]]]}]
  set line [format "chain %d clock %s top_flops %d before %d slice %s after %d falling %d wire_mm %.1f" \
    $chain [expr {$chain < $core_chains ? $scan_core_clock : $scan_ahb_clock}] \
    [expr {[llength $before] + [llength $after]}] [llength $before] $through [llength $after] \
    [llength $falling] [expr {$wire / 1000.0 / [ord::microns_to_dbu 1.0]}]]
  puts $summary $line
  puts "scan stitch: $line"
}
close $summary
close $listing
