# The SRAMs' paths, flat across both levels at one corner and mode: the read
# capture (from the read clock through the read data), the inputs of port 0
# (write) and port 1 (read), and the clock pins' pulse width and period,
# each with its worst slack and the worst path's report.
set report_file [expr {[info exists ::env(SRAM_REPORT)] ? $::env(SRAM_REPORT) : ""}]
source [file join [file dirname [info script]] flat_design.tcl]

set macros [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
if {[llength $macros] != 4} {
  note "FAIL expected four SRAM instances, found [llength $macros]"
  finish 2
}
proc macro_pins {patterns} {
  set found {}
  foreach macro $::macros {
    foreach pattern $patterns {
      set found [concat $found [get_pins -quiet [get_full_name $macro]/$pattern]]
    }
  }
  return $found
}

set groups [dict create \
  read_capture [list -through [macro_pins {dout0[*] dout1[*]}]] \
  port0_inputs [list -to [macro_pins {addr0[*] din0[*] wmask0[*] csb0 web0}]] \
  port1_inputs [list -to [macro_pins {addr1[*] csb1}]]]

set missed 0
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  dict for {group selection} $groups {
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      note [format "%-5s %-13s no paths" $check $group]
      continue
    }
    set first [lindex $ends 0]
    set slack [sta::time_sta_ui [$first slack]]
    if {$slack < 0} {
      incr missed
    }
    note [format "%-5s %-13s worst %8.3f ns over %4d endpoints, %s to %s" $check $group $slack [llength $ends] \
      [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]
    with_output_to_variable text {report_checks {*}$selection -path_delay $delay -format full_clock_expanded -digits 3 -fields {slew cap}}
    lappend ::path_reports "=== $check $group" $text
  }
}

# pulse width and period of the macros' clock pins
set clock_pins [macro_pins {clk0 clk1}]
foreach kind {min_pulse_width min_period} {
  set listing [file join [file dirname [expr {$report_file ne "" ? $report_file : "."}]] sram_$kind.txt]
  report_check_types -$kind -max_count 1000000 -digits 3 > $listing
  set stream [open $listing]
  set text [read $stream]
  close $stream
  set worst ""
  set count 0
  set lines {}
  foreach line [split $text \n] {
    foreach pin $clock_pins {
      set name [get_full_name $pin]
      if {[string first $name $line] >= 0 && [regexp {(-?\d+\.\d+)\s*\((MET|VIOLATED)\)} $line -> slack]} {
        incr count
        lappend lines $line
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  if {$count == 0} {
    note [format "%-15s no check found on the SRAMs' clock pins" $kind]
    incr missed
    continue
  }
  if {$worst < 0} {
    incr missed
  }
  note [format "%-15s worst %8.3f ns over %d SRAM clock pin checks" $kind $worst $count]
  lappend ::path_reports "=== $kind" [join $lines \n]
}

if {[info exists ::env(SRAM_PATHS)]} {
  set stream [open $::env(SRAM_PATHS) w]
  puts $stream [join $::path_reports \n]
  close $stream
}
if {$missed} {
  note "FAIL SRAM paths, $corner, $mode"
  finish 1
}
note "PASS SRAM paths, $corner, $mode"
finish 0
