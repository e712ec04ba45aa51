source flow/slice/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_lef $tech_lef
read_lef $cell_lef
source flow/slice/corners.tcl
read_db $results/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold on extracted parasitics. The router's estimate puts the clock's
# arrival 0.4 ns later at the fast corner than extraction does, which can
# hide hold misses at the output ports.
source flow/common/extraction.tcl
extract_corners $results/8_route
report_checks -path_delay min -digits 3 -corner fast > $reports/eco_hold_before.rpt
set hold_before [sta::worst_slack -min]
puts "eco before: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f $hold_before]"
if {$hold_before >= $eco_hold_margin} {
  puts "eco: hold meets its margin, nothing to mend"
  write_db $results/8_eco.odb
  exit
}

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# new or moved cells lose the wires of their nets, which the router redraws
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 40 -verbose 1
write_db $results/8_eco.odb

extract_corners $results/8_eco
puts "eco after: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
