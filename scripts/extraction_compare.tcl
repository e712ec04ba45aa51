# Extracts a routed DEF with OpenROAD's extractor, the PDK's rules of one
# corner and the cut resistances of the PDK's nominal technology LEF, which
# sign-off's extraction takes too, so that the layout tool's own extraction
# can be compared with it on the same database.
foreach lef $::env(COMPARE_LEFS) { read_lef $lef }
read_def $::env(COMPARE_DEF)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(COMPARE_RULES)
write_spef $::env(COMPARE_SPEF)
