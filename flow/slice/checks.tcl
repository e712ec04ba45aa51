# untimed endpoints and ports
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  error "constraints leave endpoints or ports untimed"
}

# legal placement
check_placement

# supplies
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are open"
}
check_power_grid -net VDD
check_power_grid -net VSS
