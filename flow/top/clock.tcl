set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set instances_before [llength [$block getInsts]]

# The trunk, the H and the branch are priced and routed on met4 and met5,
# since met1 to met4 are taken over the slices and the band is crowded.
set_routing_layers -signal met1-met5 -clock met4-met5

proc microns {dbu} { ord::dbu_to_microns $dbu }

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# places a buffer centred on x y, fed by a net, and returns the net it drives
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set x0 [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set y0 [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  # the net must not share the buffer's name, or a parasitics file reads a
  # pin of that buffer as a node of the net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# buffers a route of corner points where it splits into equal segments of at
# most the given length, and returns the net that reaches its end
proc buffer_route {prefix master route segment input} {
  set legs {}
  set length 0.0
  foreach {x0 y0} [lrange $route 0 end-2] {x1 y1} [lrange $route 2 end] {
    if {$x1 eq ""} break
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / $segment - 1e-6)))}]
  set net $input
  for {set index 1} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 leg_length
      if {$distance <= $leg_length} break
      set distance [expr {$distance - $leg_length}]
    }
    set x [expr {$x0 + ($x1 - $x0) * $distance / $leg_length}]
    set y [expr {$y0 + ($y1 - $y0) * $distance / $leg_length}]
    set net [add_clock_buffer ${prefix}_$index $master $x $y $net]
  }
  return $net
}

# a clock net and the nets behind its clock gates, nearest first
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend nets {*}[clock_nets_below [$gated getNet]]
    }
  }
  return $nets
}

# rising-edge arrival over pins, early or late: least, most and mean
proc arrival_range {pins edge} {
  set times [lmap pin $pins { get_property $pin arrival_${edge}_rise }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# value of a one-axis Liberty table at x, held flat beyond its ends
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} { return [lindex $values 0] }
  foreach x0 [lrange $index 0 end-1] x1 [lrange $index 1 end] y0 [lrange $values 0 end-1] y1 [lrange $values 1 end] {
    if {$x <= $x1} { return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}] }
  }
  return [lindex $values end]
}

# slices, their taps and the H's centre
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tc_slice"} { lappend slices $inst }
}
set slice_boxes [lmap inst $slices { $inst getBBox }]
set slice_west_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box xMax }]]
set slice_east_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box xMin }]]
set band_south [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box yMax }]]
set band_north [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box yMin }]]
set channel_axis [microns [expr {($slice_west_edge + $slice_east_edge) / 2}]]
set band_axis [microns [expr {($band_south + $band_north) / 2}]]
set west_channel_axis [microns [expr {[tcl::mathfunc::min {*}[lmap box $slice_boxes { $box xMin }]] / 2}]]

set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] - port_y
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set buffer_master [$db findMaster $clock_buffer]
set buffer_width [microns [$buffer_master getWidth]]

# the slices' pins leave the port net, and the top's loads move to a net of
# their own until the branch reaches them
set top_net [odb::dbNet_create $block clock_top]
$top_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] ne "tc_slice"} { $iterm connect $top_net }
}

# trunk: a root buffer at the port, then north in the west channel and east
# along the band's axis to the H's centre. Wire delay on met4 and met5 is a
# few ps over a segment, and each clkbuf_16 costs about 0.4 ns at the slow
# corner, so segments are long. At 800 um every slew in the trunk stays
# under 0.4 ns.
set trunk_segment 800.0
set root_net [add_clock_buffer clock_root $buffer_master $west_channel_axis $port_y $port_net]
set trunk_route [list $west_channel_axis $port_y $west_channel_axis $band_axis $channel_axis $band_axis]
set trunk_net [buffer_route clock_trunk $buffer_master $trunk_route $trunk_segment $root_net]

# H: one centre buffer drives the vertical bar in the plain channel, and at
# each end of the bar one buffer for each arm stands beside the axis on the
# arm's side. Every arm has the same wire and two buffers after the trunk.
set bar_net [add_clock_buffer clock_h_centre $buffer_master $channel_axis $band_axis $trunk_net]
set taps {}
foreach inst $slices {
  set pin [$inst findITerm core_clk]
  lassign [box_centre [$pin getBBox]] tap_x tap_y
  set side [expr {$tap_x < $channel_axis ? -1 : 1}]
  set arm_x [expr {$channel_axis + $side * $buffer_width / 2}]
  set arm_net [add_clock_buffer clock_arm_[$inst getName] $buffer_master $arm_x $tap_y $bar_net]
  $pin connect $arm_net
  lappend taps [list [$inst getName] $tap_x $tap_y]
}

# branch: from the H's input east along the band to the middle of the top's
# own loads, where its root buffer drives their tree
set sink_x {}
foreach net [clock_nets_below $top_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] findITerm GCLK] ne "NULL"} continue
    lappend sink_x [lindex [box_centre [[$iterm getInst] getBBox]] 0]
  }
}
set branch_end [expr {[tcl::mathop::+ {*}$sink_x] / [llength $sink_x]}]
set branch_route [list $channel_axis $band_axis $branch_end $band_axis]
set branch_net [buffer_route clock_branch $buffer_master $branch_route $trunk_segment $trunk_net]
set branch_net [add_clock_buffer clock_branch_root $buffer_master $branch_end $band_axis $branch_net]
foreach iterm [$top_net getITerms] {
  $iterm disconnect
  $iterm connect $branch_net
}
odb::dbNet_destroy $top_net

global_connect
detailed_placement
set hand_built {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|trunk|h|arm|branch)(_|$)} [$inst getName]]} { lappend hand_built [$inst getName] }
}
set_dont_touch $hand_built

# trees of the top's own loads and of hclk. The gated nets are built first,
# so that the tree above the gates is balanced to the insertion behind them.
set tree_options [list -root_buf $clock_buffer -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_buffer $clock_buffer -sink_clustering_size 40 -max_skew 0.2]
foreach root [list $branch_net [[$block findBTerm hclk] getNet]] {
  set nets [clock_nets_below $root]
  if {[llength $nets] > 1} {
    clock_tree_synthesis -clk_nets [lmap net [lreverse [lrange $nets 1 end]] { $net getName }] {*}$tree_options
  }
  clock_tree_synthesis -clk_nets [$root getName] {*}$tree_options
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slice's view gives the nominal insertion from its pin to its earliest
# and latest register by the slew at the pin. Those figures are scaled by
# the derates that the tap path sees, to compare with late arrivals here.
set tap_pins [get_pins [lmap inst $slices { string cat [$inst getName] /core_clk }]]
set tap_slew [tcl::mathfunc::max {*}[lmap pin $tap_pins { get_property $pin slew_max_rise }]]
set liberty [open $::env(SLICE_LIB)]
set text [read $liberty]
close $liberty
set clock_pin [string first {pin("core_clk")} $text]
foreach kind {min max} {
  set pattern [string cat "${kind}_clock_tree_path;" {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)}]
  if {![regexp -start $clock_pin $pattern $text -> template values]} {
    error "clock: the slice view has no $kind clock tree path"
  }
  set index 0
  if {$template ne "scalar"} {
    regexp [string cat {lu_table_template\(} $template {\)[^\}]*index_1\("([^"]+)}] $text -> index
  }
  set slice_$kind [table_value [split $index ,] [split $values ,] $tap_slew]
}
if {$slice_max <= 0} { error "clock: the slice view has no clock tree latency, so it was not written after its tree" }
lassign [arrival_range $tap_pins min] - - tap_early
lassign [arrival_range $tap_pins max] - - tap_late
set late_scale [expr {2 * $tap_late / ($tap_early + $tap_late)}]
set early_scale [expr {2 * $tap_early / ($tap_early + $tap_late)}]

# delay cells ahead of the branch's root, coarse then fine, as long as the
# top's mean late arrival stays short of the slices' registers' mean
set core_pins {}
set sram_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {$master eq "tc_slice"} continue
  if {[string match sky130_sram_* $master]} { lappend sram_pins $pin } else { lappend core_pins $pin }
}
set top_pins [concat $core_pins $sram_pins]
set target [expr {$tap_late + $late_scale * ($slice_min + $slice_max) / 2}]
set root_input [get_pins clock_branch_root/A]
lassign [box_centre [[$block findInst clock_branch_root] getBBox]] root_x root_y
set delay_cells {}
unset_dont_touch clock_branch_root
set short [expr {$target - [lindex [arrival_range $top_pins max] 2]}]
foreach delay_buffer {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2} {
  while {$short > 0} {
    set name clock_delay_[llength $delay_cells]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_buffer -load_pins $root_input \
      -location [list $root_x $root_y] -buffer_name $name -net_name $name]]
    estimate_parasitics -placement
    set next [expr {$target - [lindex [arrival_range $top_pins max] 2]}]
    if {$next >= 0} {
      lappend delay_cells [$inst getName]
      set short $next
      continue
    }

    # this cell overshoots, so it is taken out
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} { $iterm disconnect; $iterm connect $input }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
}

# the root's size gives the last step, finer than any delay cell
set root [$block findInst clock_branch_root]
set best [list [expr {abs($short)}] $clock_buffer]
foreach size {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4} {
  $root swapMaster [$db findMaster $size]
  estimate_parasitics -placement
  set next [expr {abs($target - [lindex [arrival_range $top_pins max] 2])}]
  if {$next < [lindex $best 0]} { set best [list $next $size] }
}
$root swapMaster [$db findMaster [lindex $best 1]]
set_dont_touch [concat clock_branch_root $delay_cells]
detailed_placement
estimate_parasitics -placement

# taps and insertion, flat with the slices' own trees
lassign [arrival_range $tap_pins max] tap_first tap_last
lassign [arrival_range $tap_pins min] tap_first_early
lassign [arrival_range $core_pins max] core_first core_last core_mean
lassign [arrival_range $core_pins min] core_early
lassign [arrival_range $sram_pins max] sram_first sram_last sram_mean
lassign [arrival_range $sram_pins min] sram_early
set slice_first [expr {$tap_first + $late_scale * $slice_min}]
set slice_last [expr {$tap_last + $late_scale * $slice_max}]
set slice_early [expr {$tap_first_early + $early_scale * $slice_min}]
set flat_first [expr {min($slice_first, $core_first, $sram_first)}]
set flat_last [expr {max($slice_last, $core_last, $sram_last)}]
set flat_early [expr {min($slice_early, $core_early, $sram_early)}]
set hclk_pins [all_registers -clock hclk -clock_pins]
lassign [arrival_range $hclk_pins max] hclk_first hclk_last

set taps_file [open $reports/clock_taps.txt w]
puts $taps_file "# core_clk taps: slice, pin centre (um), late arrival at ss_100C_1v60 (ns)"
foreach tap $taps pin $tap_pins {
  lassign $tap name x y
  puts $taps_file [format "%s %.2f %.2f %.3f" $name $x $y [get_property $pin arrival_max_rise]]
}
puts $taps_file ""
puts $taps_file "# rising edge from the core_clk port at ss_100C_1v60 with the derates (ns):"
puts $taps_file "# late first and last, and the earliest early arrival"
puts $taps_file [format "tap_spread %.3f" [expr {$tap_last - $tap_first}]]
puts $taps_file [format "tap_slew %.3f" $tap_slew]
puts $taps_file [format "slice_view_insertion %.3f %.3f" $slice_min $slice_max]
puts $taps_file [format "slice_registers %.3f %.3f early %.3f" $slice_first $slice_last $slice_early]
puts $taps_file [format "top_registers %.3f %.3f early %.3f mean %.3f" $core_first $core_last $core_early $core_mean]
puts $taps_file [format "sram_clock_pins %.3f %.3f early %.3f mean %.3f" $sram_first $sram_last $sram_early $sram_mean]
puts $taps_file [format "balance_target %.3f" $target]
puts $taps_file [format "insertion_max %.3f" $flat_last]
puts $taps_file [format "core_spread_late %.3f" [expr {$flat_last - $flat_first}]]
puts $taps_file [format "core_spread_early_late %.3f" [expr {$flat_last - $flat_early}]]
puts $taps_file [format "hclk_registers %.3f %.3f" $hclk_first $hclk_last]
puts $taps_file "delay_cells [llength $delay_cells], branch root [lindex $best 1]"
puts $taps_file "clock_cells_added [expr {[llength [$block getInsts]] - $instances_before}]"
close $taps_file
