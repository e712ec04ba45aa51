# every edge-triggered register becomes its scan twin (dfrtp to sdfrtp and so
# on) under the same name, with its scan enable on scan_en. The twin has more
# pins, which odb's swapMaster refuses, so each flop is made anew and its
# nets joined by pin name. Scan data pins stay open until scan_stitch.tcl.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master findMTerm SCE] ne "NULL"} continue
  if {[$master findMTerm GCLK] ne "NULL"} continue
  if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library base]} {
    error "scan swap: [$inst getName] is a [$master getName], which has no scan twin"
  }
  set twin [$db findMaster ${library}s$base]
  if {$twin eq "NULL"} {
    error "scan swap: no ${library}s$base for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
