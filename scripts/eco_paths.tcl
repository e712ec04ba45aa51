# Timing through every pin that a metal-only change reconnected, flat across
# both levels on the patched top's sign-off extraction: the worst setup and
# hold path through each pin, at one corner in one mode. Fails on a negative
# slack, and on a reconnected pin that the timing graph does not find.
# Pins that only constants reach (the ties, scan_en under case analysis)
# carry no path and are listed as such.
set report_file [expr {[info exists ::env(ECO_PATHS_REPORT)] ? $::env(ECO_PATHS_REPORT) : ""}]
source [file join [file dirname [info script]] flat_design.tcl]
set connections [input_file ECO_CONNECTIONS]

set pins {}
set stream [open $connections]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line inst pin
  lappend pins "[string map {\\ ""} $inst]/$pin"
}
close $stream
if {![llength $pins]} {
  note "FAIL $connections lists no pin"
  finish 2
}

set missed 0
set timed 0
note [format "%-48s %-5s %9s  %s" pin check slack path]
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    note "FAIL $name is not in the timing graph"
    finish 2
  }
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      note [format "%-48s %-5s %9s" $name $check "no path"]
      continue
    }
    incr timed
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      incr missed
    }
    note [format "%-48s %-5s %9.3f  %s to %s" $name $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

if {!$timed} {
  note "FAIL no path runs through a reconnected pin"
  finish 1
}
if {$missed} {
  note "FAIL eco paths, $corner, $mode: $missed negative slacks"
  finish 1
}
note "PASS eco paths, $corner, $mode: $timed paths through [llength $pins] pins"
finish 0
