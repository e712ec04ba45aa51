set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_def $::env(RESULTS_DIR)/routed_global.def
set block [ord::get_db_block]

# Markers are drawn only in an interactive session, so each overflowing
# gcell of the router's report becomes a placement blockage in this
# session alone, and the picture shows it hatched.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
set report [open $::env(RESULTS_DIR)/congestion.rpt]
set gcells 0
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    incr gcells
  }
}
close $report
puts "picture: $gcells overflowing gcells"

# placement, macros and overflow, without wires or the grid
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend hidden -display_option [list "Layers/[$layer getName]" false]
}
save_image -resolution 1.5 {*}$hidden -display_option {Blockages/Placement true} $::env(RESULTS_DIR)/congestion.png
