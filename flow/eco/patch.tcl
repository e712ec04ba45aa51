set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_db $::env(BASE_DB)
set block [ord::get_db_block]
source $::env(ECO_CHANGES)

# placement before the edits, to prove that no cell moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# reconnect the pins
set touched [dict create]
set created {}
set log [open $reports/eco_connections.txt w]
foreach {inst_name pin_name net_name} $eco_connections {
  set inst [find_inst $block $inst_name]
  # a spare is dont_touch until it is used
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  set net [find_net $block $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  } elseif {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
    error "eco: $net_name is not an ordinary signal net"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old ne "NULL"} {
    if {[$old getSigType] in {CLOCK POWER GROUND}} {
      error "eco: $inst_name/$pin_name is on [$old getName]"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    dict set touched $old_name $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts $log [format "%-34s %-8s %-36s %s" $inst_name $pin_name $old_name [$net getName]]
}
close $log

# every cell where it was, of the same size
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    error "eco: $name moved, changed or is new"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: the cell count changed"
}

# The changed nets lose their wires and are routed again. Any of them with
# wiring on met5 or via4 would change a held layer.
set rerouted [open $results/eco_nets.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
      if {$layer eq "met5"} {
        error "eco: $name has wiring on met5"
      }
    }
    odb::dbWire_destroy $wire
  }
  puts $rerouted $name
}
close $rerouted
puts "eco: [llength $created] nets created, [dict size $touched] nets to route"

write_db $results/eco_unrouted.odb
write_def $results/eco_unrouted.def

# scan listing with the new flop after its neighbour
lassign $eco_scan_insert chain after flop
set base_order [open $::env(BASE_SCAN_ORDER)]
set order [open $reports/scan_order.txt w]
set inserted 0
while {[gets $base_order line] >= 0} {
  puts $order $line
  set fields [split $line]
  if {[lindex $fields 0] eq $chain && [lindex $fields 1] eq "flop" && [string map {\\ ""} [lindex $fields 2]] eq $after} {
    puts $order "$chain flop $flop"
    incr inserted
  }
}
close $base_order
close $order
if {$inserted != 1} {
  error "eco: $after was found $inserted times on chain $chain"
}
