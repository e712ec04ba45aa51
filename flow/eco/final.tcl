set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_def $results/eco_spliced.def
set block [ord::get_db_block]

# Antennas: the groups hold no diode and no cell may be added, so a
# violation stops the stage before anything is written.
set violations [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: antenna violations $violations"
if {$violations > 0} {
  error "eco: $violations antenna violations on the changed nets"
}

# wiring of the changed nets, by layer
set nets_file [open $results/eco_nets.txt]
set changed [split [string trim [read $nets_file]] "\n"]
close $nets_file
set report [open $reports/eco_nets.rpt w]
puts $report [format "%-38s %5s %9s  %s" net pins length_um "layers (um) and vias"]
foreach name $changed {
  set net [$block findNet $name]
  set lengths [dict create]
  set vias [dict create]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      dict incr vias [[$shape getTechVia] getName]
    } else {
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / 1000.0}]
      dict set lengths [[$shape getTechLayer] getName] [expr {[dict exists $lengths [[$shape getTechLayer] getName]] ? [dict get $lengths [[$shape getTechLayer] getName]] + $length : $length}]
    }
  }
  set total 0.0
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend parts [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  foreach via [lsort [dict keys $vias]] {
    lappend parts "$via [dict get $vias $via]"
  }
  puts $report [format "%-38s %5d %9.1f  %s" $name [llength [$net getITerms]] $total [join $parts ", "]]
}
close $report

write_db $results/9_final.odb
write_def $results/9_final.def
set physical {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__tapvpwrvgnd_1}
write_verilog -remove_cells $physical $results/9_final.v
write_verilog -include_pwr_gnd $results/9_final.pg.v
