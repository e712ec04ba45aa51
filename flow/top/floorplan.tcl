set block [ord::get_db_block]
set db [ord::get_db]

# sizes in um
set west_channel 50.14
set strip 54.4
set band 380.8
set plain_channel 29.9
set corridor 60.26
set read_strip 40.8
set sram_gap 60.26
set east_strip 40.02
set site 0.46
set row 2.72

# The slice size comes from whichever abstract is loaded, so the real
# hardened view moves every boundary without edits here.
set slice_master [$db findMaster tc_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set sram_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# die: the slice block, the corridor, the SRAM group and the east strip
set die_width [expr {$west_channel + 2 * $slice_width + $plain_channel + $corridor \
                     + 2 * $sram_width + $sram_gap + $east_strip}]
set die_width [expr {ceil($die_width / $site - 1e-6) * $site}]
set die_height [expr {2 * $strip + 2 * $slice_height + $band}]
set die_height [expr {ceil($die_height / $row - 1e-6) * $row}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# slices by instance number: SW, NW, NE, SE around the band
proc instance_number {inst} {
  regexp {(\d+)\D*$} [$inst getName] -> number
  return $number
}

set west_x $west_channel
set east_x [expr {$west_channel + $slice_width + $plain_channel}]
set south_y $strip
set north_y [expr {$strip + $slice_height + $band}]
set slice_places [dict create \
  0 [list $west_x $south_y R0] \
  1 [list $west_x $north_y MX] \
  2 [list $east_x $north_y R180] \
  3 [list $east_x $south_y MY]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tc_slice"} continue
  lassign [dict get $slice_places [instance_number $inst]] x y orientation
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend slices $inst
}
if {[llength $slices] != 4} { error "found [llength $slices] slices" }

# SRAMs in two pairs, one in the north-east and one in the south-east
# corner, so that the band's east end opens onto the top region between
# them. Both pairs turn their write ports towards the top region (the
# northern pair R0, the southern MX) and read into a strip along the die's
# edge.
set east_column [expr {floor(($die_width - $east_strip - $sram_width) / $site) * $site}]
set west_column [expr {floor(($east_column - $sram_gap - $sram_width) / $site) * $site}]

# Each macro's top edge sits 0.8 um above a line of the 6.9 um routing
# grid, where the column routes. Offsets of 2.5 um and more overflowed.
set grid 6.9
set upper_top [expr {floor(($die_height - $read_strip - 0.8) / $grid) * $grid + 0.8}]
set lower_top [expr {ceil(($read_strip + $sram_height - 0.8) / $grid) * $grid + 0.8}]
set lower_y [expr {$lower_top - $sram_height}]
set upper_y [expr {$upper_top - $sram_height}]
set sram_places [dict create \
  0 [list $west_column $lower_y MX] \
  1 [list $east_column $lower_y MX] \
  2 [list $west_column $upper_y R0] \
  3 [list $east_column $upper_y R0]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
  lassign [dict get $sram_places [instance_number $inst]] x y orientation
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend srams $inst
}
if {[llength $srams] != 4} { error "found [llength $srams] SRAMs" }

# rows and well taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2 -halo_width_y 2

# Soft blockages keep logic out of the routing channels, whose mouths
# overflowed once the placer filled them. Buffers may still go there. The
# read strips are left open for the read capture.
set slice_east [expr {$east_x + $slice_width}]
set plain_west [expr {$west_channel + $slice_width}]
set sram_east [expr {$east_column + $sram_width}]
set channels [list \
  [list 0 0 $west_channel $die_height] \
  [list $west_channel 0 $slice_east $strip] \
  [list $west_channel [expr {$die_height - $strip}] $slice_east $die_height] \
  [list $plain_west $strip [expr {$plain_west + $plain_channel}] [expr {$strip + $slice_height}]] \
  [list $plain_west $north_y [expr {$plain_west + $plain_channel}] [expr {$north_y + $slice_height}]] \
  [list $slice_east 0 $west_column $lower_top] \
  [list $slice_east $upper_y $west_column $die_height] \
  [list [expr {$west_column + $sram_width}] $lower_y $east_column $lower_top] \
  [list [expr {$west_column + $sram_width}] $upper_y $east_column $upper_top] \
  [list $sram_east 0 $die_width $lower_top] \
  [list $sram_east $upper_y $die_width $die_height]]
foreach channel $channels {
  lassign [lmap value $channel { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

puts [format "floorplan: die %.2f x %.2f um (%.0f um2), slices %.2f x %.2f um, SRAM columns at %.2f and %.2f um, pairs at %.2f and %.2f um, top region %.2f um high, read strips %.2f and %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $slice_width $slice_height $west_column $east_column \
  $lower_y $upper_y [expr {$upper_y - $lower_top}] $lower_y [expr {$die_height - $upper_top}]]
