# One leg of the hand-off SDC check: a routed level timed at one corner in
# one mode, and the figures that the two legs must share written out.
#
# CHECK_LEG=delivered: the hand-off alone, with the PDK and the platform.
#   The level's hand-off netlist, parasitics and views, and the delivered
#   plain SDC (CHECK_SDC) read by read_sdc. The sign-off installation is
#   out of reach of this leg.
# CHECK_LEG=source: the source constraints (CHECK_SOURCES) loaded as
#   sign-off loads them, on the sign-off database (CHECK_DB): the helper,
#   the built tree, the corner's variables, the sources read from the
#   project's root (CHECK_ROOT), every clock propagated.
#
# Both legs then time with on-chip variation, recovery and removal checks
# and gated-clock checks, as sign-off does, and write CHECK_FIGURES: the
# worst setup and hold slack of each port group and of the SRAMs' paths,
# the period check of the SRAMs' clock pins, and the numbers of timed,
# excepted (set_max_delay) and unconstrained endpoints.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 2
  }
  return $::env($name)
}
set leg [setting CHECK_LEG]
set level [setting CHECK_LEVEL]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set figures [setting CHECK_FIGURES]
set spef [setting CHECK_SPEF]
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}

proc step {what command} {
  if {[catch {uplevel #0 $command} message]} {
    puts "FAIL $what: $message"
    exit 2
  }
}
proc read_parasitics {} {
  set divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  if {$divider ne "/" && [info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider $divider
    read_spef $::spef
    sta::set_path_divider /
  } elseif {$divider ne "/"} {
    error "the parasitics divide names with $divider, which this timer cannot take"
  } else {
    read_spef $::spef
  }
}

step "libraries" {foreach lib [setting CHECK_LIBS] { read_liberty $lib }}
if {$leg eq "delivered"} {
  set sdc [setting CHECK_SDC]
  step "LEF" {foreach lef [setting CHECK_LEFS] { read_lef $lef }}
  step "netlist" {read_verilog [setting CHECK_NETLIST]; link_design $level}
  step "parasitics" {read_parasitics}
  step "delivered constraints $sdc" {read_sdc $sdc}
} elseif {$leg eq "source"} {
  step "database" {read_db [setting CHECK_DB]}
  step "parasitics" {read_parasitics}
  step "helper" {source /opt/signoff/sdc.tcl}
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd [setting CHECK_ROOT]
  foreach file [setting CHECK_SOURCES] {
    step "source constraints $file" [list source $file]
  }
  cd $here
  step "parasitics" {read_parasitics}
} else {
  puts "FAIL CHECK_LEG is $leg, neither delivered nor source"
  exit 2
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# port groups and the SRAMs' pins
proc ports {patterns} { get_ports -quiet $patterns }
proc macro_pins {patterns} {
  set found {}
  foreach macro [get_cells -quiet -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] {
    foreach pattern $patterns {
      set found [concat $found [get_pins -quiet [get_full_name $macro]/$pattern]]
    }
  }
  return $found
}
if {$level eq "tc_top"} {
  set ahb_inputs {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
  set groups [list \
    input_lanes [list -from [ports {in_lane* fast_bcr}]] \
    output_lanes [list -to [ports out_lane*]] \
    ahb_inputs [list -from [ports $ahb_inputs]] \
    ahb_outputs [list -to [ports {hreadyout hresp hrdata*}]] \
    scan_inputs [list -from [ports {scan_in* scan_en test_mode}]] \
    scan_outputs [list -to [ports scan_out*]] \
    core_reset [list -from [ports core_rst_n]] \
    sram_read_capture [list -through [macro_pins {dout0[*] dout1[*]}]] \
    sram_port0_inputs [list -to [macro_pins {addr0[*] din0[*] wmask0[*] csb0 web0}]] \
    sram_port1_inputs [list -to [macro_pins {addr1[*] csb1}]]]
} else {
  set groups [list \
    input_lanes [list -from [ports {lane* bx_phase bcr}]] \
    neighbour_inputs [list -from [ports {vert_in_* horiz_in_*}]] \
    neighbour_outputs [list -to [ports {vert_out_* horiz_out_*}]] \
    merge_outputs [list -to [ports {rank_* coarse_*}]] \
    config_inputs [list -from [ports {cfg_wr cfg_rd cfg_addr* cfg_wdata*}]] \
    config_outputs [list -to [ports cfg_rdata*]] \
    identity [list -from [ports slice_id*]] \
    reset [list -from [ports rst_n]] \
    scan_inputs [list -from [ports {scan_in* scan_en test_mode}]] \
    scan_outputs [list -to [ports scan_out*]]]
}

set lines {}
foreach {group selection} $groups {
  if {![llength [lindex $selection 1]]} {
    lappend lines "$group none"
    continue
  }
  set line $group
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      append line " $check none"
      continue
    }
    append line [format " %s %.6f %d" $check [sta::time_sta_ui [[lindex $ends 0] slack]] [llength $ends]]
  }
  lappend lines $line
}

# the whole design: worst slack and the endpoints by kind
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -unconstrained -sort_by_slack]
  set timed 0
  set excepted 0
  set unconstrained 0
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      incr unconstrained
      continue
    }
    incr timed
    if {[$end is_path_delay]} {
      incr excepted
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  lappend lines [format "design %s %.6f timed %d excepted %d unconstrained %d" $check $worst $timed $excepted $unconstrained]
}

# the period of the SRAMs' clock pins. Their pulse width is left to sign-off
# and make sram-paths: the timer of these sessions reports no pulse-width
# check where a path exception starts from a clock, as it does here.
set clock_pins [lmap pin [macro_pins {clk0 clk1}] {get_full_name $pin}]
if {[llength $clock_pins]} {
  foreach kind {min_period} {
    report_check_types -$kind -max_count 10000000 -digits 6 > $figures.$kind
    set stream [open $figures.$kind]
    set text [read $stream]
    close $stream
    set worst ""
    set count 0
    foreach row [split $text \n] {
      set name [lindex $row 0]
      if {$name in $clock_pins && [regexp {(-?\d+\.\d+)\s*\((MET|VIOLATED)\)} $row -> slack]} {
        incr count
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {!$count} {
      puts "FAIL no $kind check on the SRAMs' clock pins"
      exit 2
    }
    lappend lines [format "sram_clock %s %.6f %d" $kind $worst $count]
  }
}

set stream [open $figures w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "PASS figures of $level, $mode, $corner, leg $leg"
exit 0
