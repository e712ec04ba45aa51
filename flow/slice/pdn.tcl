add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on met1 and straps on met4, whose shapes are the slice's supply pins.
# the top joins them from met5. The straps are offset so that the centre of
# the slice, where the clock pin stands, falls midway between two of them.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set centre_x [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 2}]
set half_pitch [expr {$strap_pitch / 2}]
set strap_offset [expr {fmod($centre_x - $core_left - $half_pitch / 2, $strap_pitch)}]

define_pdn_grid -name slice_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid slice_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid slice_grid -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset -spacing [expr {$half_pitch - $strap_width}] -extend_to_boundary
add_pdn_connect -grid slice_grid -layers {met1 met4}
pdngen
