include = "signoff/tc_slice.limits.toml"
design = "designs/tc_slice.json"

# the top's buffer is part of the bench that tests the slice where it stands
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
