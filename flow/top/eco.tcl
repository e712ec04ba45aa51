set_thread_count $::env(THREADS)
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

source $flow_dir/libraries.tcl
read_db $results/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
set_routing_layers -signal met1-met5 -clock met3-met5

# Slew and capacitance on extracted parasitics. Antenna repeaters and the
# router's detours come after the last repair on the router's estimate.
source flow/common/extraction.tcl
extract_corners $results/8_route
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt
puts "eco before: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

set block [ord::get_db_block]

# place and size of every cell, to find what a repair changed
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# nets of new, moved or resized cells, whose wires are taken out
proc touched_nets {block states} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

set placed [cell_states $block]

# The clock is balanced again on the routed tree. Extraction gives the
# offset between the top and the slices, and the cells that mend it are
# chosen on estimates, which the edits move as much as they move the
# extracted figures.
source $flow_dir/clock_balance.tcl
set routed_offset [clock_offset]
set_extraction_rules_file [dict get $extraction_rules ss_100C_1v60]
estimate_parasitics -placement
set balance_aim [expr {[clock_offset] - $routed_offset}]
puts [format "eco: routed clock offset %.3f ns, estimated %.3f ns" $routed_offset [expr {$routed_offset + $balance_aim}]]
if {abs($routed_offset) > $::env(CLOCK_BALANCE_STEP)} {
  balance_clock {estimate_parasitics -placement}
}
set balance_aim 0.0
source $platform/setRC.tcl
read_spef -corner slow $results/8_route.ss_100C_1v60.spef
read_spef -corner fast $results/8_route.ff_n40C_1v95.spef

# Slew and capacitance are repaired on the extracted wires, and the nets
# that the repair touched are routed again. A rerouted net can take a detour
# that breaks a limit again (top-26: 547 um for a 96 um span behind a
# buf_1), so the routed result is extracted and repaired until no cell
# changes, at most three rounds.
set round 0
while {1} {
  incr round
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement
  set touched [touched_nets $block $placed]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: round $round, [dict size $touched] nets rerouted"
  global_route -end_incremental
  if {![dict size $touched]} break
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  if {$round == 3} break
  extract_corners $results/8_eco
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_$round.rpt
  set placed [cell_states $block]
}
write_db $results/8_eco.odb
