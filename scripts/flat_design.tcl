set report_lines {}

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

proc finish {status} {
  if {$::report_file ne ""} {
    file mkdir [file dirname $::report_file]
    set stream [open $::report_file w]
    puts $stream [join $::report_lines \n]
    close $stream
  }
  exit $status
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    note "FAIL $name is not set"
    finish 2
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    note "FAIL $name: $path is missing, unreadable or empty"
    finish 2
  }
  return $path
}

proc run_step {what command} {
  if {[catch {uplevel #0 $command} message]} {
    note "FAIL $what: $message"
    finish 2
  }
}

if {$report_file eq ""} {
  note "FAIL no report file is named"
  exit 2
}

# libraries of the corner
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
set cell_lib [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
note "corner $corner, mode $mode"
if {![file readable $cell_lib]} {
  note "FAIL no library for corner $corner ($cell_lib)"
  finish 2
}
set platform_dir [setting PLATFORM_DIR]
run_step "libraries" {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef [input_file FLAT_SRAM_LEF]
  read_liberty $cell_lib
  read_liberty [input_file FLAT_SRAM_LIB]
}

# the SRAM's view must be the corner's own, never the typical one at
# another corner: its library is named for its corner
set sram_library [lindex [split [get_full_name [lindex [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8] 0]] /] 0]
set sram_corner [expr {$corner eq "tt_025C_1v80" ? "TT_1p8V_25C_lib" : $corner}]
# FLAT_SRAM_TYPICAL takes the typical view at every corner, as release 2.0
# was timed, for the record of what the corner views change; no check
# that judges a layout sets it
if {[info exists ::env(FLAT_SRAM_TYPICAL)] && $::env(FLAT_SRAM_TYPICAL) eq "1"} {
  set sram_corner TT_1p8V_25C_lib
  note "SRAM view typical at corner $corner, as release 2.0 was timed (a record, not a check)"
}
if {![string match "*_$sram_corner" $sram_library]} {
  note "FAIL the SRAM view's library $sram_library is not named for corner $corner"
  finish 2
}
note "SRAM view $sram_library"

# one level from its own database, timed on placement estimates
set top_spef ""
set slice_spef ""
if {[info exists ::env(FLAT_DB)]} {
  run_step "database" {read_db [input_file FLAT_DB]}
  set level [[ord::get_db_block] getName]
  set slices {}
  set parasitics placement
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  note "database $::env(FLAT_DB), $level alone, placement estimates"
}

# both levels, linked with the hierarchy kept
if {![info exists ::env(FLAT_DB)]} {
  set level tc_top
  set top_netlist [input_file FLAT_TOP_NETLIST]
  set slice_netlist [input_file FLAT_SLICE_NETLIST]
  run_step "netlists" {
    read_verilog $top_netlist
    read_verilog $slice_netlist
    link_design -hier tc_top
  }

  # copies after the first are linked as uniquified modules (tc_slice_u_slice1)
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ tc_slice*" *] {get_full_name $cell}]]
  if {[llength $slices] != 4} {
    note "FAIL expected four tc_slice instances, found [llength $slices] ($slices)"
    finish 2
  }
  note "top $top_netlist"
  note "slice $slice_netlist, placed as [join $slices {, }]"

  # extracted parasitics of both levels
  if {$parasitics eq "spef"} {
    set top_spef [input_file FLAT_TOP_SPEF]
    set slice_spef [input_file FLAT_SLICE_SPEF]
  } else {
    set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
    set slice_spef [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : ""}]
  }
  if {$top_spef ne ""} {
    run_step "top parasitics" {read_spef $top_spef}
  }
  if {$slice_spef ne ""} {
    foreach slice $slices {
      run_step "$slice parasitics" {read_spef -path $slice $slice_spef}
    }
  }
  note "parasitics $parasitics, top [expr {$top_spef eq "" ? "none" : $top_spef}], slice [expr {$slice_spef eq "" ? "none" : $slice_spef}]"
}

# every driven load must be annotated
if {$top_spef ne "" || $slice_spef ne ""} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set listing 0
  set bare {}
  foreach line [split $text \n] {
    if {[string match "*partially unannotated*" $line]} {
      set listing 0
    } elseif {[string match "*unannotated drivers*" $line]} {
      set listing 1
    } elseif {$listing && [string match " *" $line]} {
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      if {$driver ne "" && [string match "*__conb_*" [get_property [$driver instance] ref_name]]} {
        continue
      }
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        lappend bare $name
        continue
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend bare $name
      }
    }
  }
  note "drivers with loads and no parasitics: [llength $bare]"
  if {$parasitics eq "spef" && [llength $bare] > 0} {
    note "FAIL parasitics are missing for [lrange $bare 0 4]"
    finish 2
  }
}

# constraints of the mode, with the tree built
set sdc [file join [file dirname [info script]] .. constraints $level.$mode.sdc]
if {![file readable $sdc]} {
  note "FAIL no constraints for mode $mode ($sdc)"
  finish 2
}
set ::clock_tree_built 1
run_step "constraints" {read_sdc $sdc}
set_propagated_clock [all_clocks]
