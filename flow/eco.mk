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


# The example change of the integration notes on the release's routed top
# (flow/eco/examples/shadow_flop.tcl): the change, its GDS and mask
# comparison, the scan flush, sign-off's layout and timing checks on the
# patched top, flat timing across both levels, and the worst setup and hold
# path through each reconnected pin at ff and ss in both modes. Outside
# make signoff and CI.
ECO_EXAMPLE := flow/eco/examples/shadow_flop.tcl
ECO_EXAMPLE_SIGNOFF := $(BUILD)/signoff_eco_example
ECO_PATHS := $(ECO)/paths
ECO_SIGNOFF_CHECKS := placement,routing,antenna,parasitics,electrical,slack,clocks
eco_paths_environment = $(call flat_environment,$(1),$(2)) FLAT_TOP_NETLIST=$(ECO_EXAMPLE_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(ECO_EXAMPLE_SIGNOFF)/parasitics/$(1).spef ECO_CONNECTIONS=$(ECO_TOP)/reports/eco_connections.txt
.PHONY: eco-example eco-example-signoff eco-paths eco-paths-bad
eco-example:
	$(MAKE) eco-masks eco-masks-bad scan-flush-eco ECO_CHANGES=$(ECO_EXAMPLE)
	$(MAKE) eco-example-signoff ECO_CHANGES=$(ECO_EXAMPLE)
	$(MAKE) flat-timing TOP_SIGNOFF_RUN=$(ECO_EXAMPLE_SIGNOFF) FLAT=$(BUILD)/flat_eco_example
	$(MAKE) eco-paths eco-paths-bad ECO_CHANGES=$(ECO_EXAMPLE)

eco-example-signoff: $(ECO_TOP)/9_final.def
	signoff run signoff/tc_top.toml -D top_build=$(ECO_TOP) --only $(ECO_SIGNOFF_CHECKS) -j $(THREADS) --out $(ECO_EXAMPLE_SIGNOFF) | tee $(ECO)/signoff_example.log
	! grep -E '^(FAIL|ERROR)' $(ECO)/signoff_example.log
	grep -q '^SIGNOFF PARTIAL' $(ECO)/signoff_example.log

ECO_PATH_RUNS := func_ff_n40C_1v95 shift_ff_n40C_1v95 func_ss_100C_1v60 shift_ss_100C_1v60
eco-paths: $(foreach run,$(ECO_PATH_RUNS),$(ECO_PATHS)/$(run).done)
	@for run in $(ECO_PATH_RUNS); do grep -q '^PASS' $(ECO_PATHS)/$$run.log || { echo "eco paths: $$run did not pass"; failed=1; }; done; [ -z "$$failed" ]

$(ECO_PATHS)/%.done: $(SRAM_LIBS) $(SRAM_LEF) FORCE
	-$(call timing_script,scripts/eco_paths.tcl,$(ECO_PATHS)/$*.log,$(call eco_paths_environment,$(word 2,$(subst _, ,$*))_$(word 3,$(subst _, ,$*))_$(word 4,$(subst _, ,$*)),$(word 1,$(subst _, ,$*))) ECO_PATHS_REPORT=$(ECO_PATHS)/$*.rpt)
	@touch $@

# the check must fail with the example's spare gate on the clock root's
# output, some 3 ns ahead of the registers that the spare flop feeds
eco-paths-bad: $(SRAM_LIBS) $(SRAM_LEF)
	mkdir -p $(ECO_PATHS)/bad
	python3 -c "import re,sys; text=open(sys.argv[1]).read(); start=text.index(' spare_region_g01_sdlclkp_2 ('); end=text.index(');', start); \
	  open(sys.argv[2], 'w').write(text[:start] + re.sub(r'\.CLK\([^)]*\)', '.CLK(clock_root_out)', text[start:end]) + text[end:])" \
	  $(ECO_EXAMPLE_SIGNOFF)/layout/final.v $(ECO_PATHS)/bad/tc_top.v
	-$(call timing_script,scripts/eco_paths.tcl,$(ECO_PATHS)/bad/early_gate.log,$(call eco_paths_environment,ff_n40C_1v95,func) FLAT_TOP_NETLIST=$(ECO_PATHS)/bad/tc_top.v ECO_PATHS_REPORT=$(ECO_PATHS)/bad/early_gate.rpt)
	grep -E "^FAIL eco paths, ff_n40C_1v95, func: [0-9]+ negative slacks$$" $(ECO_PATHS)/bad/early_gate.log
