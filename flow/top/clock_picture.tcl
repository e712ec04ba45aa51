set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_def $::env(LAYOUT_DEF)

# the clock nets over the placement density of the standard cells, at 4 um
# a pixel
# the density map is laid thin, so that the clock nets show through it
gui::set_heatmap Placement Alpha 45
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
save_image -resolution 4 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Reset false} \
  -display_option [list "Nets/Tie off" false] -display_option {Nets/Scan false} \
  -display_option {Nets/Analog false} -display_option {Nets/Clock true} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PICTURE)
