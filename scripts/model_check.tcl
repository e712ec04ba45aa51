set report_file [expr {[info exists ::env(MODEL_FIGURES)] ? $::env(MODEL_FIGURES) : ""}]
source [file join [file dirname [info script]] flat_design.tcl]
if {![llength $slices]} {
  note "FAIL the model check needs the netlists of both levels"
  finish 2
}

# port groups: name, direction, clock, ports
set groups {
  in_lane input core_clk in_lane*
  fast_bcr input core_clk fast_*
  haddr input hclk haddr*
  hwdata input hclk hwdata*
  hwrite input hclk hwrite
  hsel input hclk hsel
  htrans input hclk htrans*
  hsize input hclk hsize*
  hready input hclk hready
  out_lane output core_clk out_lane*
  hrdata output hclk hrdata*
  hreadyout output hclk hreadyout
  hresp output hclk hresp
}

# The models leave the uncertainty to the chip, so it is taken off here. An
# input's figures count from its clock's edge at the clock port.
set_clock_uncertainty 0 [all_clocks]
foreach {group direction clock pattern} $groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $pattern]
  }
}

# Setup and hold at the inputs keep the derates, as the models' checks do.
# A slack over 1e20 ns stands for a port that reaches no register.
proc figure {port kind edge value} {
  if {$value eq "" || abs($value) > 1e20} return
  lappend ::report_lines [format "figure %s %s %s %.6f" [get_full_name $port] $kind $edge $value]
}

foreach {group direction clock pattern} $groups {
  if {$direction ne "input"} continue
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $pattern] {
    foreach edge {rise fall} {
      figure $port setup $edge [expr {$period - [get_property $port slack_max_$edge]}]
      figure $port hold $edge [expr {-[get_property $port slack_min_$edge]}]
    }
  }
}

# clock to output without derates, since the models' delay arcs have none and
# the chip puts its own on them
foreach kind {-early -late} {
  set_timing_derate $kind 1.0 -cell_delay
  set_timing_derate $kind 1.0 -net_delay
  set_timing_derate $kind 1.0 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
}
foreach {group direction clock pattern} $groups {
  if {$direction ne "output"} continue
  foreach port [get_ports $pattern] {
    foreach edge {rise fall} {
      figure $port output_late $edge [get_property $port arrival_max_$edge]
      figure $port output_early $edge [get_property $port arrival_min_$edge]
    }
  }
}

note "PASS design figures of the port groups, $corner"
finish 0
