include = "signoff/tc_top.limits.toml"
design = "designs/tc_top.json"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
