source flow/slice/settings.tcl
set results $::env(RESULTS_DIR)
file mkdir $results

read_lef $tech_lef
read_lef $cell_lef
read_liberty $slow_lib
read_verilog $::env(SLICE_NETLIST)
link_design tc_slice
read_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl

# die and rows
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source flow/common/scan_swap.tcl
write_db $results/1_swap.odb

tapcell -distance $tap_distance -tapcell_master $tap_cell
source flow/slice/pins.tcl
source flow/slice/pdn.tcl

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
