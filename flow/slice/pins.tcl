# pins by edge, for the slice in R0. Each copy's north edge faces its
# vertical neighbour across the band and its east edge faces its horizontal
# neighbour across the channel. Because the neighbour is a mirror image, each
# output bit sits beside the input bit of the same index, and the top's wire
# between the two copies is one pitch long. The merge sits where the band
# meets the channel, so the ranked list leaves at the east end of the north
# edge and the configuration bus, phase and reset enter at the north end of
# the east edge.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : 0}]
    lappend bits [list $index $name]
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc interleave {first second} {
  set both {}
  foreach one $first two $second { lappend both $one $two }
  return $both
}

# places the pins evenly along an edge, between two shares of its length.
proc place_along {pins edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set count [llength $pins]
  set index 0
  foreach pin $pins {
    set share [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
    switch $edge {
      west  { set layer $pin_layer_horizontal; set location [list 0 [expr {$share * $die_height}]] }
      east  { set layer $pin_layer_horizontal; set location [list $die_width [expr {$share * $die_height}]] }
      south { set layer $pin_layer_vertical; set location [list [expr {$share * $die_width}] 0] }
      north { set layer $pin_layer_vertical; set location [list [expr {$share * $die_width}] $die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Lanes keep to the part of the west edge away from the strip, so that the
# top can run the far column's lanes along the strip beside them.
place_along [port_bits lane*] west 0.26 0.97

# vertical neighbour, configuration and merge. The configuration bus faces
# the band, since the plain channel has no room for four copies of it.
place_along [interleave [port_bits vert_out_sum*] [port_bits vert_in_sum*]] north 0.05 0.40
place_along [concat [port_bits cfg_rdata*] [port_bits cfg_wdata*] [port_bits cfg_addr*] [port_bits cfg_wr] [port_bits cfg_rd]] north 0.42 0.54
place_along [concat [port_bits coarse_sum*] [port_bits rank_code*] [port_bits rank_addr*] [port_bits rank_fault]] north 0.56 0.97

# horizontal neighbour, phase and reset
place_along [interleave [port_bits horiz_out_sum*] [port_bits horiz_in_sum*]] east 0.05 0.50
place_along [concat [port_bits slice_id*] [port_bits rst_n] [port_bits bcr] [port_bits bx_phase]] east 0.90 0.97

# scan, each chain's pins below its own stripe
place_along {scan_in[0] scan_out[0]} south 0.15 0.35
place_along {scan_en test_mode} south 0.45 0.55
place_along {scan_in[1] scan_out[1]} south 0.65 0.85

# the clock is the tap of the top's H-tree, on met4 at the centre of the
# slice, in the gap that the power grid leaves there.
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list [expr {$die_width / 2}] [expr {$die_height / 2}]] -pin_size $clock_pin_size

# The slice's own met4 wires stay 1.8 um clear of the clock pin, since the
# abstract opens the obstruction there for the top's via from met5. The
# blockage keeps one spacing from the pin, which no wire can pass.
set block [ord::get_db_block]
set clock_layer [[ord::get_db_tech] findLayer $clock_pin_layer]
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clear [ord::microns_to_dbu 1.5]
set gap [ord::microns_to_dbu 0.3]
set x0 [expr {[$clock_box xMin] - $gap}]
set y0 [expr {[$clock_box yMin] - $gap}]
set x1 [expr {[$clock_box xMax] + $gap}]
set y1 [expr {[$clock_box yMax] + $gap}]
foreach {left bottom right top} [list \
    [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] $y0 \
    [expr {$x0 - $clear}] $y1 [expr {$x1 + $clear}] [expr {$y1 + $clear}] \
    [expr {$x0 - $clear}] $y0 $x0 $y1 \
    $x1 $y0 [expr {$x1 + $clear}] $y1] {
  odb::dbObstruction_create $block $clock_layer $left $bottom $right $top
}
