# STATUS orbit_error and the layout revision in ID, on the spare groups of
# release 1.1's top. Each line is a pin and the net it joins. A net that
# does not exist yet is created.

# orbit_error set term, beside fast control: fast_bcr_q with bx_phase, and
# the crossing counter away from 0 (the netlist's crossing-zero decode).
# The group's buffer drives the 460 um to the flag, which the nor2 alone
# drove with a 1.83 ns slew.
set eco_connections {
  spare_region_g03_nand2_2_0  A   u_fast_control.fast_bcr_q
  spare_region_g03_nand2_2_0  B   net4258
  spare_region_g03_nand2_2_0  Y   eco_bcr_first_n
  spare_region_g03_nor2_2_0   A   eco_bcr_first_n
  spare_region_g03_nor2_2_0   B   _30802_
  spare_region_g03_nor2_2_0   Y   eco_orbit_set_near
  spare_region_g03_buf_4      A   eco_orbit_set_near
  spare_region_g03_buf_4      X   eco_orbit_set
}

# STATUS write with bit 3 set, beside the bridge's core half: access_start,
# access_write, access_wdata[3] and the word address 2
lappend eco_connections {*}{
  spare_region_g00_nor2_2_0   A   net3680
  spare_region_g00_nor2_2_0   B   _02510_
  spare_region_g00_nor2_2_0   Y   eco_status_access
  spare_region_g00_nand2_2_0  A   net3709
  spare_region_g00_nand2_2_0  B   net3701
  spare_region_g00_nand2_2_0  Y   eco_write_bit3_n
  spare_region_g00_nand2_2_1  A   eco_status_access
  spare_region_g00_nand2_2_1  B   _02778_
  spare_region_g00_nand2_2_1  Y   eco_status_start_n
}

# the flag: set wins over clear. The flop keeps its clock pin on the tree,
# takes the reset net of bcr_error_flag and joins chain 6 between phase_set
# and bcr.
lappend eco_connections {*}{
  spare_region_g01_nor2_2_0   A   eco_write_bit3_n
  spare_region_g01_nor2_2_0   B   eco_status_start_n
  spare_region_g01_nor2_2_0   Y   eco_orbit_clear
  spare_region_g01_inv_2_0    A   eco_orbit_clear
  spare_region_g01_inv_2_0    Y   eco_orbit_clear_n
  spare_region_g01_a21oi_2    A1  u_core_registers.orbit_error_flag
  spare_region_g01_a21oi_2    A2  eco_orbit_clear_n
  spare_region_g01_a21oi_2    B1  eco_orbit_set
  spare_region_g01_a21oi_2    Y   eco_orbit_next_n
  spare_region_g01_inv_2_1    A   eco_orbit_next_n
  spare_region_g01_inv_2_1    Y   eco_orbit_next
  spare_region_g01_sdfrtp_2_0 D   eco_orbit_next
  spare_region_g01_sdfrtp_2_0 RESET_B net2590
  spare_region_g01_sdfrtp_2_0 SCD u_fast_control.phase_set
  spare_region_g01_sdfrtp_2_0 SCE net2411
  spare_region_g01_sdfrtp_2_0 Q   u_core_registers.orbit_error_flag
  u_fast_control.bcr$_DFF_PP0_ SCD u_core_registers.orbit_error_flag
}

# read data: STATUS bit 3 while the read source is STATUS, and ID bit 0
# for every source that reads ID (none of CONTROL, STATUS, COUNT, SLICE)
lappend eco_connections {*}{
  spare_region_g00_mux2_2     A0  _02739_
  spare_region_g00_mux2_2     A1  u_core_registers.orbit_error_flag
  spare_region_g00_mux2_2     S   _02731_
  spare_region_g00_mux2_2     X   eco_read_data_3
  u_bridge_core.bridge_rdata[3]$_SDFF_PP0_ D eco_read_data_3
  spare_region_g00_nor2_2_1   A   _02723_
  spare_region_g00_nor2_2_1   B   _02730_
  spare_region_g00_nor2_2_1   Y   eco_read_not_count_slice
  spare_region_g00_a21oi_2    A1  eco_read_not_count_slice
  spare_region_g00_a21oi_2    A2  _02744_
  spare_region_g00_a21oi_2    B1  _02734_
  spare_region_g00_a21oi_2    Y   eco_read_data_0_n
  spare_region_g00_inv_2_0    A   eco_read_data_0_n
  spare_region_g00_inv_2_0    Y   eco_read_data_0
  u_bridge_core.bridge_rdata[0]$_DFF_P_ D eco_read_data_0
}

# the new flop's place in the scan listing: chain, the flop it follows
set eco_scan_insert {6 u_fast_control.phase_set$_DFF_PP0_ spare_region_g01_sdfrtp_2_0}
