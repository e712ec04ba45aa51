# Example of a metal-only change on release 2.0's routed top: spare group
# spare_region_g01 is enabled and its flop spare_region_g01_sdfrtp_2_1
# becomes a shadow copy of the packer register low_list[19], its nearest
# register, 12 um away. The flop joins scan chain 6 between low_list[19] and
# high_list[19]. Each line is a pin and the net that it joins; a net that
# does not exist yet is created. Net names are those of the release's routed
# database.
#
#   make eco-top ECO_CHANGES=flow/eco/examples/shadow_flop.tcl

# the group's gate: GATE moves from the tie's low output to its high one,
# and SCE joins scan_en as the register's own, so that the gate opens in
# shift. No clock-tree pin changes.
set eco_connections {
  spare_region_g01_sdlclkp_2  GATE     spare_region_g01_high
  spare_region_g01_sdlclkp_2  SCE      net2335
}

# the flop: D and SCD from low_list[19], scan enable and reset from the
# register's own nets, and its Q to the SCD of high_list[19], which took
# low_list[19] before
lappend eco_connections {*}{
  spare_region_g01_sdfrtp_2_1 D        u_stream.u_packer.low_list[19]
  spare_region_g01_sdfrtp_2_1 SCD      u_stream.u_packer.low_list[19]
  spare_region_g01_sdfrtp_2_1 SCE      net2335
  spare_region_g01_sdfrtp_2_1 RESET_B  net2856
  spare_region_g01_sdfrtp_2_1 Q        eco_shadow_low_list_19
  u_stream.u_packer.high_list[19]$_DFF_PP0_ SCD eco_shadow_low_list_19
}

# the new flop's place in the scan listing: chain, the flop it follows
set eco_scan_insert {6 u_stream.u_packer.low_list[19]$_DFF_PP0_ spare_region_g01_sdfrtp_2_1}
