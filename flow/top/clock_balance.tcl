# the hand-off's clock view keeps extraction.tcl beside this file
set extraction_script [file join [file dirname [info script]] extraction.tcl]
if {![file exists $extraction_script]} {
  set extraction_script [file join [file dirname [info script]] .. common extraction.tcl]
}
source $extraction_script

# The slice's registers are clocked at its pin's arrival plus the insertion
# that its view gives by the slew at the pin. The view's figure is nominal,
# so it takes the late cell and wire derate of constraints/tc_top.ports.sdc.
set late_derate 1.05
set delay_buffers {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2}

proc table_value {index values x} {
  if {$x <= [lindex $index 0]} { return [lindex $values 0] }
  foreach x0 [lrange $index 0 end-1] x1 [lrange $index 1 end] y0 [lrange $values 0 end-1] y1 [lrange $values 1 end] {
    if {$x <= $x1} { return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}] }
  }
  return [lindex $values end]
}

proc slice_view_insertion {slew} {
  set liberty [open $::env(SLICE_LIB)]
  set text [read $liberty]
  close $liberty
  set clock_pin [string first {pin("core_clk")} $text]
  set insertion {}
  foreach kind {min max} {
    set pattern [string cat "${kind}_clock_tree_path;" {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)}]
    if {![regexp -start $clock_pin $pattern $text -> template values]} {
      error "clock: the slice view has no $kind clock tree path"
    }
    set index 0
    if {$template ne "scalar"} {
      regexp [string cat {lu_table_template\(} $template {\)[^\}]*index_1\("([^"]+)}] $text -> index
    }
    lappend insertion [table_value [split $index ,] [split $values ,] $slew]
  }
  if {[lindex $insertion 1] <= 0} { error "clock: the slice view has no clock tree latency, so it was not written after its tree" }
  return $insertion
}

proc late_arrivals {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# late arrivals of the slices' registers, the top's registers and the SRAM
# clock pins: first, last and mean of each
proc clock_state {} {
  set taps [get_pins -of_objects [get_cells -filter "ref_name == tc_slice" *] -filter "name == core_clk"]
  set tap_slew [tcl::mathfunc::max {*}[lmap pin $taps { get_property $pin slew_max_rise }]]
  lassign [slice_view_insertion $tap_slew] view_min view_max
  lassign [late_arrivals $taps] tap_first tap_last tap_mean
  set core {}
  set sram {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq "tc_slice"} continue
    if {[string match sky130_sram_* $master]} { lappend sram $pin } else { lappend core $pin }
  }
  set derate $::late_derate
  dict create taps [list $tap_first $tap_last] tap_slew $tap_slew view [list $view_min $view_max] \
    slice [list [expr {$tap_first + $derate * $view_min}] [expr {$tap_last + $derate * $view_max}] \
                [expr {$tap_mean + $derate * ($view_min + $view_max) / 2}]] \
    core [late_arrivals $core] sram [late_arrivals $sram] top [late_arrivals [concat $core $sram]]
}

# The top's mean late arrival is brought to the slices' mean with delay
# cells: ahead of the branch's root where the top is early, ahead of the
# H's centre where it is late. Cells on the other side go first, and no
# cell is kept that overshoots. On a routed design the cells are judged on
# estimates, so the aim is the offset that the estimates read where
# extraction reads none.
set balance_aim 0.0
proc clock_offset {} {
  set state [clock_state]
  expr {[lindex [dict get $state slice] 2] - [lindex [dict get $state top] 2] - $::balance_aim}
}

proc delay_cells {side} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clock_delay_${side}_\\d+$" [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc insert_delay_cell {side master} {
  set block [ord::get_db_block]
  set driver [dict get {top clock_branch_root slices clock_h_centre} $side]
  set box [[$block findInst $driver] getBBox]
  set index 0
  while {[$block findInst clock_delay_${side}_$index] ne "NULL"} { incr index }
  set name clock_delay_${side}_$index
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [get_pins $driver/A] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] -buffer_name $name -net_name ${name}_out]]
  return $inst
}

proc balance_clock {refresh} {
  set block [ord::get_db_block]
  set kept [get_cells -quiet {clock_branch_root clock_h_centre clock_delay_*}]
  if {[llength $kept]} { unset_dont_touch $kept }
  set offset [clock_offset]
  set sides [expr {$offset > 0 ? {top slices} : {slices top}}]

  # cells on the side that is already late come out while that helps
  foreach inst [delay_cells [lindex $sides 1]] {
    set master [[$inst getMaster] getName]
    remove_delay_cell $inst
    eval $refresh
    set next [clock_offset]
    if {abs($next) < abs($offset)} {
      set offset $next
      continue
    }
    insert_delay_cell [lindex $sides 1] $master
    eval $refresh
    set offset [clock_offset]
    break
  }

  # then cells on the early side, coarse to fine, none that overshoots
  set side [lindex $sides 0]
  set sign [expr {$side eq "top" ? 1 : -1}]
  set added 0
  foreach master $::delay_buffers {
    while {$sign * $offset > 0} {
      set inst [insert_delay_cell $side $master]
      eval $refresh
      set next [clock_offset]
      if {$sign * $next >= 0} {
        set offset $next
        incr added
        continue
      }
      remove_delay_cell $inst
      eval $refresh
      break
    }
  }

  # the branch root's size gives the last step, finer than any delay cell
  set root [$block findInst clock_branch_root]
  set best [list [expr {abs($offset)}] [[$root getMaster] getName]]
  foreach size {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4} {
    $root swapMaster [[ord::get_db] findMaster $size]
    eval $refresh
    set next [clock_offset]
    if {abs($next) < [lindex $best 0]} { set best [list [expr {abs($next)}] $size] }
  }
  $root swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  eval $refresh
  set offset [clock_offset]
  set_dont_touch [get_cells {clock_branch_root clock_h_centre clock_delay_*}]
  puts [format "clock balance: %d cells added ahead of the %s, branch root %s, slices' mean less the top's %.3f ns" \
    $added [dict get {top "branch's root" slices "H's centre"} $side] [lindex $best 1] $offset]
  return $offset
}

proc write_clock_report {path instances_before} {
  set state [clock_state]
  set block [ord::get_db_block]
  set report [open $path w]
  puts $report "# core_clk taps: slice, pin centre (um), late arrival at ss_100C_1v60 (ns)"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tc_slice"} continue
    set box [[$inst findITerm core_clk] getBBox]
    puts $report [format "%s %.2f %.2f %.3f" [$inst getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]]
  }
  puts $report ""
  puts $report "# late rising edge from the core_clk port at ss_100C_1v60, derates included (ns):"
  puts $report "# first, last and mean"
  lassign [dict get $state taps] tap_first tap_last
  puts $report [format "tap_spread %.3f" [expr {$tap_last - $tap_first}]]
  puts $report [format "tap_slew %.3f" [dict get $state tap_slew]]
  puts $report [format "slice_view_insertion %.3f %.3f" {*}[dict get $state view]]
  puts $report [format "slice_registers %.3f %.3f mean %.3f" {*}[dict get $state slice]]
  puts $report [format "top_registers %.3f %.3f mean %.3f" {*}[dict get $state core]]
  puts $report [format "sram_clock_pins %.3f %.3f mean %.3f" {*}[dict get $state sram]]
  set first [expr {min([lindex [dict get $state slice] 0], [lindex [dict get $state core] 0])}]
  set last [expr {max([lindex [dict get $state slice] 1], [lindex [dict get $state core] 1])}]
  puts $report [format "insertion_max %.3f" [expr {max($last, [lindex [dict get $state sram] 1])}]]
  puts $report [format "core_spread %.3f" [expr {$last - $first}]]
  lassign [late_arrivals [all_registers -clock hclk -clock_pins]] hclk_first hclk_last
  puts $report [format "hclk_registers %.3f %.3f" $hclk_first $hclk_last]
  puts $report "delay_cells top [llength [delay_cells top]], slices [llength [delay_cells slices]], branch root [[[$block findInst clock_branch_root] getMaster] getName]"
  if {$instances_before > 0} {
    puts $report "clock_cells_added [expr {[llength [$block getInsts]] - $instances_before}]"
  }
  close $report
}
