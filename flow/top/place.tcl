set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design tc_top
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# floorplan, scan flops, grid and pins
source $flow_dir/floorplan.tcl
source flow/common/scan_swap.tcl
source $flow_dir/pdn.tcl
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $flow_dir/pins.tcl
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def

# placement
set_routing_layers -signal met1-met5
set_dont_use $dont_use_cells
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1
write_db $results/3_global_place.odb

source $flow_dir/scan_stitch.tcl
write_db $results/4_stitch.odb

# spare groups over the logic regions, found from the placed slices and
# SRAMs. The lane strips and channels hold repeaters only and get none.
source flow/common/spares.tcl
set block [ord::get_db_block]
set slice_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tc_slice"} { lappend slice_boxes [$inst getBBox] }
  if {[string match sky130_sram_* $master]} { lappend sram_boxes [$inst getBBox] }
}
proc extreme {function boxes edge} {
  ord::dbu_to_microns [tcl::mathfunc::$function {*}[lmap box $boxes { $box $edge }]]
}
set die [$block getDieArea]
set die_east [ord::dbu_to_microns [$die xMax]]
set die_north [ord::dbu_to_microns [$die yMax]]
set slice_west [extreme min $slice_boxes xMin]
set slice_east [extreme max $slice_boxes xMax]
set band_south [extreme min $slice_boxes yMax]
set band_north [extreme max $slice_boxes yMin]
set sram_west [extreme min $sram_boxes xMin]
set sram_east [extreme max $sram_boxes xMax]
set region_south [extreme min $sram_boxes yMax]
set region_north [extreme max $sram_boxes yMin]
set strip_south [extreme min $sram_boxes yMin]
set strip_north [extreme max $sram_boxes yMax]
set band [list $slice_west $band_south $slice_east $band_north]
set top_region [list $slice_east $region_south $die_east $region_north]
set south_strip [list $sram_west 0.0 $sram_east $strip_south]
set north_strip [list $sram_west $strip_north $sram_east $die_north]

# Groups stand at the corners and centres of a grid's cells, so no point
# lies further than a quarter of a cell's width plus height from one. The
# cells are the fewest that keep this reach within spare_reach.
proc corner_and_centre_points {region reach inset} {
  lassign $region x0 y0 x1 y1
  set width [expr {$x1 - $x0 - 2 * $inset}]
  set height [expr {$y1 - $y0 - 2 * $inset}]
  set best {}
  for {set rows 1} {$rows <= 8} {incr rows} {
    set cell_height [expr {$height / $rows}]
    if {4.0 * $reach <= $cell_height} continue
    set columns [expr {max(1, int(ceil($width / (4.0 * $reach - $cell_height) - 1e-9)))}]
    set count [expr {($columns + 1) * ($rows + 1) + $columns * $rows}]
    if {$best eq "" || $count < [lindex $best 0]} { set best [list $count $columns $rows] }
  }
  lassign $best - columns rows
  set pitch_x [expr {$width / $columns}]
  set pitch_y [expr {$height / $rows}]
  set points {}
  for {set row 0} {$row <= $rows} {incr row} {
    for {set column 0} {$column <= $columns} {incr column} {
      lappend points [list [expr {$x0 + $inset + $column * $pitch_x}] [expr {$y0 + $inset + $row * $pitch_y}]]
      if {$row < $rows && $column < $columns} {
        lappend points [list [expr {$x0 + $inset + ($column + 0.5) * $pitch_x}] [expr {$y0 + $inset + ($row + 0.5) * $pitch_y}]]
      }
    }
  }
  return $points
}

# A strip's groups stand on its axis, as few as keep the reach.
proc strip_points {region reach} {
  lassign $region x0 y0 x1 y1
  set along [expr {$reach - ($y1 - $y0) / 2}]
  set count [expr {int(ceil(($x1 - $x0) / (2 * $along) - 1e-9))}]
  set pitch [expr {($x1 - $x0) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list [expr {$x0 + ($index + 0.5) * $pitch}] [expr {($y0 + $y1) / 2}]]
  }
  return $points
}

set spare_reach 160.0
set spare_inset 20.0
set spare_points [dict create \
  band [corner_and_centre_points $band $spare_reach $spare_inset] \
  region [corner_and_centre_points $top_region $spare_reach $spare_inset] \
  strip [concat [strip_points $south_strip $spare_reach] [strip_points $north_strip $spare_reach]]]

set clock_net [[$block findBTerm core_clk] getNet]
dict for {area points} $spare_points {
  set index 0
  foreach point $points {
    insert_spare_group [format "spare_%s_g%02d" $area $index] {*}$point $clock_net
    incr index
  }
}
global_connect

# the constraints name the spare gates, which exist only from here
read_sdc $::env(TOP_SDC)

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
fix_spare_groups
check_placement
write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
write_spare_report $reports/spares.txt [list $band $top_region $south_strip $north_strip]

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

# global route
source $flow_dir/global_route.tcl
write_def $results/6_global_route.def
