# One plain SDC of the hand-off: a level's constraints of one mode, loaded
# as sign-off loads them in a session with one corner, on the sign-off
# netlist, views and parasitics, and written back with every reference pin
# and value resolved. The file sources nothing. The SRAM's derate, which the
# source constraints set on its library cell, is set on the macro instances
# instead, since a library cell is written with its library's name, which
# another view of the macro would not match.
#
# SDC_LEVEL, SDC_MODE (func, shift, views or flow), SDC_CORNER, SDC_SOURCES
# (the source constraints), SDC_DB (the sign-off database), SDC_SPEF,
# SDC_LIBS, SDC_ROOT (the folder the sources are read from, as sign-off
# does) and SDC_OUT name the inputs and the file.
proc write_plain_sdc {} {
  foreach name {SDC_LEVEL SDC_MODE SDC_CORNER SDC_SOURCES SDC_DB SDC_SPEF SDC_LIBS SDC_ROOT SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set level $::env(SDC_LEVEL)
  set mode $::env(SDC_MODE)
  set corner $::env(SDC_CORNER)
  set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
  if {![dict exists $roles $corner]} {
    error "corner $corner has no role"
  }

  # as sign-off loads them: the libraries, the sign-off database and
  # parasitics, the helper, the built tree, the corner's variables, the
  # sources read from the project's root, every clock propagated, and the
  # parasitics read again
  foreach lib $::env(SDC_LIBS) { read_liberty $lib }
  read_db $::env(SDC_DB)
  proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SDC_SPEF)] 1]
    read_spef $::env(SDC_SPEF)
    sta::set_path_divider /
  }
  read_parasitics
  uplevel #0 [list source /opt/signoff/sdc.tcl]
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd $::env(SDC_ROOT)
  foreach file $::env(SDC_SOURCES) {
    uplevel #0 [list source $file]
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  read_parasitics

  set raw $::env(SDC_OUT).raw
  write_sdc -no_timestamp -digits 6 $raw
  set stream [open $raw]
  set text [read $stream]
  close $stream
  file delete $raw

  # the SRAM's derate on its instances
  set macros [lsort [lmap cell [get_cells -quiet -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] {get_full_name $cell}]]
  set lines {}
  set moved 0
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^(set_timing_derate .*)\[get_lib_cells \{[^\}/]+/sky130_sram_1kbyte_1rw1r_32x256_8\}\]$} $line -> head]} {
      if {![llength $macros]} {
        error "the SRAM's derate is set, but $level has no SRAM instance"
      }
      set line "$head\[get_cells {$macros}\]"
      incr moved
    }
    if {[regexp {get_lib_cells|get_libs|at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
      error "the written constraints still name a library or the helper: $line"
    }
    lappend lines $line
  }
  if {[llength $macros] && $moved != 2} {
    error "$level has SRAM instances, but $moved derates of their library cell were found, not 2"
  }

  set header [list \
    "# $level, mode $mode, corner $corner: written by flow/handoff/write_sdc.tcl" \
    "# from [join $::env(SDC_SOURCES) {, }], loaded in a session with this corner" \
    "# alone on the sign-off netlist, views and parasitics. Reference pins and" \
    "# values are resolved for this corner; another corner has a file of its own." \
    "# Units are those of the kit's Liberty: ns, pF, kohm." ]
  set stream [open $::env(SDC_OUT) w]
  puts $stream [join [concat $header $lines] \n]
  close $stream
  puts "wrote $::env(SDC_OUT): [llength $lines] lines, SRAM derate on [llength $macros] instances"
}

if {[catch write_plain_sdc message]} {
  puts "FAIL $message"
  exit 1
}
exit 0
