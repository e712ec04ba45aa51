set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_def $::env(LAYOUT_DEF)

# cells and macros without wires, at 3 um a pixel
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(PICTURE)
