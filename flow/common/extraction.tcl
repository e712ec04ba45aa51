# Extraction follows the PDK's rules by corner: the maximum set for the slow
# corner, the nominal for the typical and the minimum for the fast one. The
# cut resistances come from the PDK's nominal technology LEF, since the
# platform's LEF has none and extraction would take the vias as shorts.
set extraction_pdk $::env(PDK_ROOT)/sky130A
set extraction_rules [dict create \
  ss_100C_1v60 $extraction_pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $extraction_pdk/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $extraction_pdk/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc set_cut_resistances {} {
  set lef [open $::extraction_pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
  set layer ""
  set count 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms] && $layer ne ""} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
        $tech_layer setResistance $ohms
        incr count
      }
    }
  }
  close $lef
  if {$count != 5} { error "extraction: found $count cut resistances, not 5" }
}

# extracts the routed design for each corner into PREFIX.CORNER.spef and
# reads the slow and fast files back
proc extract_corners {prefix} {
  set_cut_resistances
  dict for {corner rules} $::extraction_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.$corner.spef
  }
  read_spef -corner slow $prefix.ss_100C_1v60.spef
  read_spef -corner fast $prefix.ff_n40C_1v95.spef
}
