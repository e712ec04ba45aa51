read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]

# cells without signal pins
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
puts "left out of $design.v: [lsort $physical]"

# The supply netlist keeps every cell of the layout, for LVS.
set results $::env(RESULTS_DIR)
write_verilog -remove_cells $physical $results/$design.v
write_verilog -include_pwr_gnd $results/$design.pg.v

if {[info exists ::env(HANDOFF_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
