set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The met4 straps sit 6.9 um either side of the plain channel's axis, so
# that the channel's rows get both supplies and the H-tree's vertical bar
# keeps the axis.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tc_slice"} { lappend slice_boxes [$inst getBBox] }
}
set slice_west_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box xMax }]]
set slice_east_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box xMin }]]
set channel_axis [ord::dbu_to_microns [expr {($slice_west_edge + $slice_east_edge) / 2}]]
set met4_pitch 27.6
set met4_width 1.6
# pdngen puts the first net's strap half a pitch beyond the offset
set met4_offset [expr {fmod($channel_axis - $met4_pitch / 4 - $met4_pitch / 2 + $met4_pitch, $met4_pitch)}]

# The met5 straps leave the slices' clock pins midway between two straps,
# where the H-tree's arms come in on met5.
set clock_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tc_slice"} continue
  set clock_box [[$inst findITerm core_clk] getBBox]
  lappend clock_rows [ord::dbu_to_microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
}
# The pitch is stretched from 40.8 so that a whole number of half pitches
# spans the two rows of clock pins, and both rows fall midway, to within the
# 0.01 um step that keeps each half pitch on the grid.
set clock_rows [lsort -real -unique $clock_rows]
set row_span [expr {[lindex $clock_rows end] - [lindex $clock_rows 0]}]
set met5_pitch [expr {round(200 * $row_span / round($row_span / 20.4)) / 100.0}]
set met5_width 3.2
set met5_offset [expr {round(200 * fmod([lindex $clock_rows 0] + $met5_pitch / 4 - $met5_pitch / 2 + $met5_pitch, $met5_pitch)) / 200.0}]
puts [format "pdn: met5 pitch %.4f for clock rows %s" $met5_pitch $clock_rows]

# core grid: rails, met4 outside the macros, met5 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# slices: their met4 straps are their supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tc_slice -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {met4 met5}

# SRAMs: the met4 sides of each ring meet the met5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# feed points at both ends of every met5 strap
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set feeds [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire xMin] > 0 || [$wire xMax] < [ord::microns_to_dbu $die_width]} continue
      set y [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      lappend points [format {["met5", %.2f, %.2f]} 2.0 $y]
      lappend points [format {["met5", %.2f, %.2f]} [expr {$die_width - 2.0}] $y]
    }
  }
  puts $feeds "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points"
}
close $feeds
