# chains are stitched by place. The core is cut into one vertical stripe a
# chain, each with an equal share of the flops. A chain climbs the stripe's
# west half in a snake of 10 um bands and comes down its east half, so that
# it starts and ends near its own scan pins on the south edge. Falling-edge
# flops go last, so that no chain needs a lockup latch.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 10.0]

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set location [$inst getLocation]
  set falling [regexp {df[a-z]*n_[0-9]+$} [$master getName]]
  lappend flops [list $inst [lindex $location 0] [lindex $location 1] $falling]
}
if {[llength $flops] < $scan_chains} {
  error "scan stitch: [llength $flops] scan flops for $scan_chains chains"
}

proc snake_order {flops direction} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y falling
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $falling [expr {$direction * $row}] $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }
}

set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set stripe [lrange $by_x $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set order [concat [snake_order [lrange $stripe 0 $middle-1] 1] [snake_order [lrange $stripe $middle end] -1]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # the chain output replaces the constant that the netlist drives
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  $port connect $previous
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    set driver [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
    set outputs [lmap pin [$driver getITerms] { if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set pin } else continue }]
    if {![llength $outputs]} {
      odb::dbInst_destroy $driver
    }
  }
  puts "scan stitch: chain $chain holds [llength $order] flops"
}
