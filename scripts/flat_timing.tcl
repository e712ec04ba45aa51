set report_file [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : ""}]
source [file join [file dirname [info script]] flat_design.tcl]
if {![llength $slices]} {
  note "FAIL flat timing needs the netlists of both levels, not one database"
  finish 2
}

# path groups by level of launch and capture
set slice_cells {}
foreach slice $slices {
  set cells($slice) [get_cells $slice/*]
  set slice_cells [concat $slice_cells $cells($slice)]
}
set in_slice [dict create]
foreach cell $slice_cells {
  dict set in_slice $cell 1
}
set top_cells {}
foreach cell [get_cells *] {
  if {![dict exists $in_slice $cell] && ![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
foreach launch $slices {
  foreach capture $slices {
    if {$launch eq $capture} {
      group_path -name inside_slice -from $cells($launch) -to $cells($capture)
    } else {
      group_path -name slice_to_slice -from $cells($launch) -to $cells($capture)
    }
  }
}
group_path -name slice_to_top -from $slice_cells -to $top_ends
group_path -name top_to_slice -from $top_starts -to $slice_cells
group_path -name top_only -from $top_starts -to $top_ends
set groups {slice_to_slice slice_to_top top_to_slice inside_slice top_only}

# worst and total negative slack, overall and by group
set checks [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "setup hold"}]
set missed 0
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set judged [expr {$check in $checks}]
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  set verdict [expr {!$judged ? "not judged" : $worst < 0 ? "FAIL" : "pass"}]
  if {$judged && $worst < 0} {
    incr missed
  }
  note [format "%-5s %-16s WNS %8.3f  TNS %9.3f  %s" $check overall $worst $total $verdict]
  foreach group $groups {
    set ends [find_timing_paths -path_group $group -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set group_total 0.0
    foreach end $ends {
      set group_total [expr {$group_total + [sta::time_sta_ui [$end slack]]}]
    }
    set first [lindex [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1] 0]
    if {$first eq ""} {
      note [format "%-5s %-16s no paths" $check $group]
      continue
    }
    note [format "%-5s %-16s WNS %8.3f  TNS %9.3f  %d failing ends, worst %s to %s" \
      $check $group [sta::time_sta_ui [$first slack]] $group_total [llength $ends] \
      [get_full_name [get_property $first startpoint]] \
      [get_full_name [get_property $first endpoint]]]
  }
}

if {$missed} {
  note "FAIL flat timing, $corner, $mode"
  finish 1
}
if {$parasitics ne "spef"} {
  note "INCOMPLETE figures without extracted parasitics of both levels"
  finish 2
}
note "PASS flat timing, $corner, $mode"
finish 0
