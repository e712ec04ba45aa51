# A metal-only change on the routed top: the script that ECO_CHANGES names
# reconnects spare cells on a copy of the top's final database, the changed
# nets are routed on met1 to met4 in a session of their own with every other
# net held, and their wiring is spliced into the patched DEF.
ECO := $(BUILD)/eco
ECO_TOP := $(BUILD)/tc_top_eco
ECO_LEF_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) SLICE_LEF=$(SLICE_VIEWS)/tc_slice.lef
.PHONY: eco-top gds-eco
eco-top: $(ECO_TOP)/9_final.def
gds-eco: $(ECO_TOP)/tc_top.gds

$(ECO_TOP)/9_final.def $(ECO_TOP)/9_final.v $(ECO_TOP)/9_final.pg.v &: $(TOP)/9_final.def $(ECO_CHANGES) flow/eco/patch.tcl flow/eco/route.tcl flow/eco/final.tcl scripts/splice_def.py scripts/eco_spares.py
	@[ -n "$(ECO_CHANGES)" ] || { echo "eco: ECO_CHANGES names no change script"; exit 1; }
	rm -rf $(ECO_TOP)
	$(call layout,flow/eco/patch.tcl,$(ECO_TOP),patch,BASE_DB=$(TOP)/9_final.odb ECO_CHANGES=$(ECO_CHANGES) BASE_SCAN_ORDER=$(TOP)/reports/scan_order.txt)
	$(call layout,flow/eco/route.tcl,$(ECO_TOP),route,$(ECO_LEF_ENV))
	python3 scripts/splice_def.py --patched $(ECO_TOP)/eco_unrouted.def --routed $(ECO_TOP)/eco_routed.def \
	  --nets $(ECO_TOP)/eco_nets.txt --out $(ECO_TOP)/eco_spliced.def
	$(call layout,flow/eco/final.tcl,$(ECO_TOP),final,$(ECO_LEF_ENV))
	python3 scripts/eco_spares.py --spares $(TOP)/reports/spares.txt --connections $(ECO_TOP)/reports/eco_connections.txt \
	  --out $(ECO_TOP)/reports/spares.txt
	cat $(ECO_TOP)/reports/eco_nets.rpt

$(ECO_TOP)/tc_top.gds: $(ECO_TOP)/9_final.def $(SLICE)/tc_slice.gds flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --tech $(KLAYOUT_TECH) \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(SLICE_VIEWS)/tc_slice.lef,--lef $(lef)) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --gds $(SLICE)/tc_slice.gds --out $@

# Masks of the patched top against the top: only mcon, met1 to met4 and
# via to via3 may differ.
ECO_MASKS := mcon met1 via met2 via2 met3 via3 met4
.PHONY: eco-masks eco-masks-bad
eco-masks: $(ECO_TOP)/tc_top.gds $(TOP)/tc_top.gds
	$(PYTHON_EXE) scripts/mask_diff.py --before $(TOP)/tc_top.gds --after $(ECO_TOP)/tc_top.gds \
	  --allow $(ECO_MASKS) --report $(ECO_TOP)/reports/masks.rpt

# the comparison must fail on a copy with one square added on li1, which
# is compared with met1 alone to save time
eco-masks-bad: $(ECO_TOP)/tc_top.gds $(TOP)/tc_top.gds
	mkdir -p $(ECO)/masks_bad
	$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(ECO_TOP)/tc_top.gds'); \
	  layout.top_cell().shapes(layout.layer(67, 20)).insert(db.Box(2000, 2000, 2500, 2500)); layout.write('$(ECO)/masks_bad/tc_top.gds')"
	! $(PYTHON_EXE) scripts/mask_diff.py --before $(TOP)/tc_top.gds --after $(ECO)/masks_bad/tc_top.gds \
	  --allow $(ECO_MASKS) --layers li1 met1 --report $(ECO)/masks_bad/masks.rpt
	grep -q "^FAIL layers outside .*: li1$$" $(ECO)/masks_bad/masks.rpt

# the project's own scripts on the patched top, which is the release layout
ECO_SIGNOFF_RUN := $(SIGNOFF_OUT)/tc_top_eco
.PHONY: scan-flush-eco layout-targets-eco targets-eco
scan-flush-eco: $(ECO_TOP)/9_final.def $(SLICE)/9_final.def
	$(call scan_flush,$(SCAN_FLUSH)/tc_top_eco,--top tc_top --netlist $(ECO_TOP)/9_final.v --netlist $(SLICE)/9_final.v --order $(ECO_TOP)/reports/scan_order.txt --models $(KIT_MODELS) --clock core_clk hclk --high scan_en test_mode core_rst_n hresetn)

layout-targets-eco: $(SLICE)/9_final.def $(ECO_TOP)/9_final.def
	mkdir -p $(FLAT)
	python3 scripts/layout_targets.py --slice-floorplan-def $(SLICE)/2_floorplan.def --slice-def $(SLICE)/9_final.def --top-def $(ECO_TOP)/9_final.def \
	  --slice-lef $(SLICE_VIEWS)/tc_slice.lef --settings flow/slice/settings.tcl --report $(FLAT)/layout_targets.rpt

targets-eco:
	$(MAKE) flat-timing clock-targets TOP_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN)
	$(MAKE) layout-targets-eco

# written by the patch stage
$(ECO_TOP)/reports/spares.txt $(ECO_TOP)/reports/scan_order.txt $(ECO_TOP)/9_final.odb: $(ECO_TOP)/9_final.def ;

