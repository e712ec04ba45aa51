set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

# A session of its own from the DEF: the router would also move the wires
# of neighbours and clock nets, and lowering the top layer on the routed
# database stops at its old guides.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_def $results/eco_unrouted.def
set block [ord::get_db_block]

set changed [dict create]
set nets_file [open $results/eco_nets.txt]
foreach name [split [string trim [read $nets_file]] "\n"] {
  dict set changed $name 1
}
close $nets_file

# every other net, clocks included, is held as special wiring
set held {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco route: [llength $held] nets held, [dict size $changed] to route"

# the changed nets on met1 to met4 only
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $reports/eco_congestion.rpt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/eco_route_drc.rpt \
  -droute_end_iter 40 -verbose 1
# only the changed nets' wiring leaves this session
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $results/eco_routed.def
