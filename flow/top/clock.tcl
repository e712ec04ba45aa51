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
    if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend nets {*}[clock_nets_below [$gated getNet]]
    }
  }
  return $nets
}

# the spare gates are sinks of the top's own tree, with nothing built
# behind them and no move. The hand-off's clock view keeps the common
# scripts beside this file.
set common_dir [expr {[file exists $flow_dir/spares.tcl] ? $flow_dir : [file join $flow_dir .. common]}]
source $common_dir/spares.tcl
release_spare_gates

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

# A gate whose registers lie in two groups far apart gets a copy for the
# smaller group. The tree below a gate is balanced to its furthest
# register, so a few registers far from the rest make the whole tree late,
# and the top's tree is balanced to its latest gate. The merge's event
# registers, which the placer can put beside fast control and the packer,
# are such a group.
set split_gap 150.0
set split_least 8
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set sinks {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list $iterm {*}[box_centre [[$iterm getInst] getBBox]]]
  }
  set widest {0.0}
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $sinks]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > [lindex $widest 0]} { set widest [list $gap $sorted $index] }
    }
  }
  lassign $widest gap sorted index
  if {$gap < $split_gap} continue
  set first [lrange $sorted 0 [expr {$index - 1}]]
  set second [lrange $sorted $index end]
  set moved [expr {[llength $first] < [llength $second] ? $first : $second}]
  if {[llength $moved] < $split_least} continue
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$inst getName]_split_gclk]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  $copy setPlacementStatus PLACED
  puts [format "clock: %s split, %d of %d registers %.0f um away moved to a copy" [$inst getName] [llength $moved] [llength $sinks] $gap]
}

# Each clock gate moves to the centre of the registers that it drives. The
# placer leaves the gates beside their enable logic, up to 700 um from
# their registers, and the tree below a gate then needs repeaters to reach
# them before it can branch.
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  if {$count == 0} continue
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu [expr {$x_sum / $count}]] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu [expr {$y_sum / $count}]] - [$master getHeight] / 2}]
}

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
set gated_core_nets [lrange [clock_nets_below $branch_net] 1 end]
foreach root [list $branch_net [[$block findBTerm hclk] getNet]] {
  set nets [clock_nets_below $root]
  if {[llength $nets] > 1} {
    clock_tree_synthesis -clk_nets [lmap net [lreverse [lrange $nets 1 end]] { $net getName }] {*}$tree_options
  }
  clock_tree_synthesis -clk_nets [$root getName] {*}$tree_options
}
set_propagated_clock [all_clocks]

# Leaves are built at the cluster buffer's size, then each is sized down
# to its load. The slew limit of 0.18 ns on the slow corner's estimates has
# read under 0.12 ns at the typical corner after extraction, against the
# limit of 0.15 ns there, and no leaf's sinks move by more than 50 ps.
hold_spare_gates
estimate_parasitics -placement
source $common_dir/clock_leaves.tcl
set leaf_nets {}
foreach net [concat [list $branch_net] $gated_core_nets] {
  lappend leaf_nets {*}[clock_tree_nets $net]
}
lassign [size_clock_leaves $leaf_nets 0.18 0.05] leaf_count -
puts "clock: $leaf_count leaves sized to their loads"

# spare flops against their neighbours
lassign [spare_offsets core_clk] spare_offset spare_lines
write_spare_clock_report $reports/spare_clock.txt $spare_lines
puts [format "clock: spare flops at most %.3f ns from their neighbours" $spare_offset]

# The balance reads estimates that foretell extraction by the slow corner's
# rules. The platform's wire values read the top's tree 0.7 ns early
# against sign-off, these rules 0.3 ns.
source $flow_dir/clock_balance.tcl
set_extraction_rules_file [dict get $extraction_rules ss_100C_1v60]
set_cut_resistances
estimate_parasitics -placement
balance_clock {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
write_clock_report $reports/clock_taps.txt $instances_before
source $platform/setRC.tcl
