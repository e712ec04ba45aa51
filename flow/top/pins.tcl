set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# edges of the placed macros
proc master_boxes {block master} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }
  return $boxes
}
set slice_boxes [master_boxes $block tc_slice]
set sram_boxes [master_boxes $block sky130_sram_1kbyte_1rw1r_32x256_8]
set slice_south [tcl::mathfunc::min {*}[lmap box $slice_boxes { lindex $box 1 }]]
set slice_north [tcl::mathfunc::max {*}[lmap box $slice_boxes { lindex $box 3 }]]
set slice_east [tcl::mathfunc::max {*}[lmap box $slice_boxes { lindex $box 2 }]]
set slice_height [expr {[lindex $slice_boxes 0 3] - [lindex $slice_boxes 0 1]}]
set band_south [expr {$slice_south + $slice_height}]
set band_north [expr {$slice_north - $slice_height}]
set sram_south [tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 1 }]]
set sram_north [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 3 }]]

# port bits by bus index
proc bus_bits {block bus first last} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]$" [$bterm getName] -> bit] && $bit >= $first && $bit <= $last} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# West edge, south to north: clock and reset at the corner, the lanes of SE
# below SW's lane pins, whence they turn into the south strip, the lanes of
# SW beside its own lane pins, fast control at the band, then NW's and NE's
# in the mirror order. No lane crosses a slice, so met5 over the slices is
# left to the clock arms and the grid.
set lane_south [expr {$slice_south + 0.26 * $slice_height - 4}]
set lane_north [expr {$slice_north - 0.26 * $slice_height + 4}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region left:1-12
set_io_pin_constraint -pin_names [bus_bits $block in_lane 288 383] -region left:14-$lane_south
set_io_pin_constraint -pin_names [bus_bits $block in_lane 0 95] -region left:$lane_south-$band_south
set_io_pin_constraint -pin_names fast_bcr -region left:$band_south-$band_north
set_io_pin_constraint -pin_names [bus_bits $block in_lane 96 191] -region left:$band_north-$lane_north
set_io_pin_constraint -pin_names [bus_bits $block in_lane 192 287] -region left:$lane_north-[expr {$die_height - 14}]

# East edge: each pair's output lanes beside the read strip into which that
# pair reads, along the pair's outer half
set sram_height [expr {[lindex $sram_boxes 0 3] - [lindex $sram_boxes 0 1]}]
set_io_pin_constraint -pin_names [bus_bits $block out_lane 0 63] -region right:4-[expr {$sram_south + $sram_height / 2}]
set_io_pin_constraint -pin_names [bus_bits $block out_lane 64 127] -region right:[expr {$sram_north - $sram_height / 2}]-[expr {$die_height - 4}]

# south edge under the top region: AHB, then scan
set ahb_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^h} [$bterm getName]]} { lappend ahb_ports [$bterm getName] }
}
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_|test_mode)} [$bterm getName]]} { lappend scan_ports [$bterm getName] }
}
set top_middle [expr {($slice_east + $die_width) / 2}]
set_io_pin_constraint -pin_names [lsort -dictionary $ahb_ports] -region bottom:[expr {$slice_east + 10}]-$top_middle
set_io_pin_constraint -pin_names [lsort -dictionary $scan_ports] -region bottom:$top_middle-[expr {$die_width - 10}]

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
