set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_def $::env(RESULTS_DIR)/routed_global.def
set block [ord::get_db_block]

# Markers are drawn only in an interactive session, so each overflowing
# gcell of the router's report becomes a met5 obstruction in this session
# alone, drawn with the wires and the grid hidden.
set marker_layer [[ord::get_db_tech] findLayer met5]
set report [open $::env(RESULTS_DIR)/congestion.rpt]
set gcells 0
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    odb::dbObstruction_create $block $marker_layer {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    incr gcells
  }
}
close $report
puts "picture: $gcells overflowing gcells"

# placement, macros and overflow, without wires or the grid
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] eq "met5"} continue
  lappend hidden -display_option [list "Layers/[$layer getName]" false]
}
save_image -resolution 1.5 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(RESULTS_DIR)/congestion.png
