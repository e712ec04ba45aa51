# release 1.2: the register change of eco/ made in metal on release 1.1's
# routed top, whose RTL, bench and flow stay as they are
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCH := eco/release_1_2.patch
ECO_TOP_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(TOP_RTL))

# the patched copy of the RTL
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

$(eval $(call digest_rule,eco-source,$(ECO_PATCH) $(TOP_RTL)))
$(ECO_SOURCE)/patched: $(call digest,eco-source)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# The patch names cells and nets of release 1.1's layout, so it runs only
# on a base whose top DEF and slice views equal release 1.1's.
RELEASE_1_1_SUMS := runs/release_1_1.md5
ECO_BASE_FILES := $(TOP)/9_final.def $(SLICE_VIEWS)/tc_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/tc_slice_$(corner).lib)
define base_guard
md5sum --check $(1) > $(2) 2>&1 || { cat $(2); echo "eco: the rebuilt base is not release 1.1"; exit 1; }
endef

.PHONY: eco-guard eco-guard-bad
eco-guard: $(ECO)/base_guard.txt

$(ECO)/base_guard.txt: $(ECO_BASE_FILES) $(RELEASE_1_1_SUMS)
	mkdir -p $(@D)
	$(call base_guard,$(RELEASE_1_1_SUMS),$@.new)
	mv $@.new $@

# the guard must stop on a copy of the base with one coordinate changed
ECO_GUARD_BAD := $(ECO)/guard_bad
eco-guard-bad: $(ECO_BASE_FILES)
	rm -rf $(ECO_GUARD_BAD)
	mkdir -p $(ECO_GUARD_BAD)
	for file in $(ECO_BASE_FILES); do mkdir -p $(ECO_GUARD_BAD)/$$(dirname $$file); cp $$file $(ECO_GUARD_BAD)/$$file; done
	sed -i '0,/ PLACED ( \([0-9]*\)0 /s// PLACED ( \11 /' $(ECO_GUARD_BAD)/$(TOP)/9_final.def
	sed 's|  |  $(ECO_GUARD_BAD)/|' $(RELEASE_1_1_SUMS) > $(ECO_GUARD_BAD)/sums.md5
	! ( $(call base_guard,$(ECO_GUARD_BAD)/sums.md5,$(ECO_GUARD_BAD)/guard.txt) )
	grep -q "9_final.def: FAILED" $(ECO_GUARD_BAD)/guard.txt

# the patched RTL, synthesized as the reference for equivalence
ECO_SYNTH := $(ECO)/synth
.PHONY: synth-eco
synth-eco: $(ECO_SYNTH)/tc_top.v

$(eval $(call digest_rule,synth-eco,$(ECO_PATCH) $(TOP_RTL) $(wildcard constraints/tc_top*.sdc) tools/synth.tcl))
$(ECO_SYNTH)/tc_top.v: $(ECO_SOURCE)/patched $(call digest,synth-eco) $(SRAM_LIB) $(SRAM_LEF)
	$(call synthesize,tc_top,$(ECO_SYNTH),$(TOP_SYNTH_SDC),core_rst_n hresetn,$(ECO_TOP_RTL),tc_slice,$(SRAM_LIB),$(SRAM_LEF))

# The patch stage: the pins are reconnected on the routed database, the
# changed nets are routed on met1 to met4 in a session of their own with
# every other net held, and their wiring is spliced into the patched DEF.
ECO_TOP := $(BUILD)/tc_top_eco
ECO_CHANGES := flow/eco/release_1_2.tcl
ECO_LEF_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) SLICE_LEF=$(SLICE_VIEWS)/tc_slice.lef
.PHONY: eco-top gds-eco
eco-top: $(ECO_TOP)/9_final.def
gds-eco: $(ECO_TOP)/tc_top.gds

$(eval $(call digest_rule,release-1-2,$(ECO_CHANGES) flow/eco/patch.tcl flow/eco/route.tcl flow/eco/final.tcl scripts/splice_def.py scripts/eco_spares.py))
$(ECO_TOP)/9_final.def $(ECO_TOP)/9_final.v $(ECO_TOP)/9_final.pg.v &: $(ECO)/base_guard.txt $(call digest,release-1-2)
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

# The patch stage must repeat release 1.2's patched top exactly: its DEF is
# held to the sum of the clean build of release 1.2.
RELEASE_1_2_SUMS := runs/release_1_2.md5
define release_guard
md5sum --check $(1) > $(2) 2>&1 || { cat $(2); echo "eco: the patched top is not release 1.2"; exit 1; }
endef

.PHONY: eco-release eco-release-bad
eco-release: $(ECO)/release_guard.txt

$(ECO)/release_guard.txt: $(ECO_TOP)/9_final.def $(RELEASE_1_2_SUMS)
	$(call release_guard,$(RELEASE_1_2_SUMS),$@.new)
	mv $@.new $@

# the comparison must stop on a copy of the patched DEF with one coordinate
# changed
ECO_RELEASE_BAD := $(ECO)/release_bad
eco-release-bad: $(ECO_TOP)/9_final.def
	rm -rf $(ECO_RELEASE_BAD)
	mkdir -p $(ECO_RELEASE_BAD)/$(ECO_TOP)
	sed '0,/ PLACED ( \([0-9]*\)0 /s// PLACED ( \11 /' $< > $(ECO_RELEASE_BAD)/$<
	sed 's|  |  $(ECO_RELEASE_BAD)/|' $(RELEASE_1_2_SUMS) > $(ECO_RELEASE_BAD)/sums.md5
	! ( $(call release_guard,$(ECO_RELEASE_BAD)/sums.md5,$(ECO_RELEASE_BAD)/guard.txt) )
	grep -q "9_final.def: FAILED" $(ECO_RELEASE_BAD)/guard.txt

# Masks of the patched top against release 1.1's: only mcon, met1 to met4
# and via to via3 may differ.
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

# small picture of the patched top round the spare groups it uses, with the
# changed nets drawn a colour a layer (met1 blue, met2 green, met3 yellow,
# met4 pink)
.PHONY: picture-eco-top
picture-eco-top: $(ECO_TOP)/9_final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) \
	  --lef $(SLICE_VIEWS)/tc_slice.lef --nets $(ECO_TOP)/eco_nets.txt --window 1250 350 1960 720 --pixel 1.0 \
	  --out doc/tc_top_eco_nets.png
