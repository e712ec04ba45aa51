# floorplan study: slice abstract, floorplan, grid, pins, placement and
# global route of the top, before the slice's own views exist
TOP_PLAN := $(BUILD)/tc_top/plan
TOP_K ?= $(shell sed -n 's/.*TOP_K = \([0-9]*\);/\1/p' rtl/tc_pkg.sv)
SLICE_WIDTH ?= 625.6
SLICE_HEIGHT ?= 625.6
TOP_PLACE_DENSITY ?= 0.40
TOP_PLAN_SCRIPTS := flow/top/plan.tcl flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/global_route.tcl
TOP_PLAN_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd THREADS=$(THREADS) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
  SLICE_LEF=$(TOP_PLAN)/tc_slice.lef NETLIST=$(TOP_SYNTH)/tc_top.v

.PHONY: plan-top picture-top

$(TOP_PLAN)/tc_slice.lef: flow/top/make_slice_abstract.py rtl/tc_pkg.sv
	mkdir -p $(TOP_PLAN)
	python3 flow/top/make_slice_abstract.py --width $(SLICE_WIDTH) --height $(SLICE_HEIGHT) \
	  --top-k $(TOP_K) --out $@

$(TOP_PLAN)/routed_global.def: $(TOP_PLAN)/tc_slice.lef $(TOP_SYNTH)/tc_top.v $(SRAM_LIB) $(SRAM_LEF) $(TOP_PLAN_SCRIPTS)
	$(call layout,flow/top/plan.tcl,$(TOP_PLAN),plan,$(TOP_PLAN_ENV))

plan-top: $(TOP_PLAN)/routed_global.def

$(TOP_PLAN)/congestion.png: $(TOP_PLAN)/routed_global.def flow/top/picture.tcl
	RESULTS_DIR=$(TOP_PLAN) $(TOP_PLAN_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture.tcl

picture-top: $(TOP_PLAN)/congestion.png

# placement and global route on the slice's own views, with scan flops
TOP := $(BUILD)/tc_top
TOP_FLOW_SDC := constraints/tc_top.flow.sdc
TOP_PLACE_SCRIPTS := flow/top/place.tcl flow/top/libraries.tcl flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl \
  flow/top/global_route.tcl flow/common/scan_swap.tcl flow/top/scan.tcl flow/top/scan_stitch.tcl flow/common/spares.tcl
TOP_FLOW_DENSITY ?= 0.55
TOP_HOLD_MARGIN ?= 0.1
TOP_ROUTE_ITERATIONS ?= 40
# setup slack that the repair on global routes keeps for detailed routing
TOP_ROUTE_SETUP_MARGIN ?= 0.15
# the routed clock is balanced again when the top and the slices differ by
# more than the finest delay step
TOP_CLOCK_BALANCE_STEP ?= 0.1
TOP_ENV = NETLIST=$(TOP_SYNTH)/tc_top.v TOP_SDC=$(TOP_FLOW_SDC) TECH_LEF=$(TECH_LEF) SLICE_LEF=$(SLICE_VIEWS)/tc_slice.lef \
  SLICE_VIEWS=$(SLICE_VIEWS) SLICE_LIB=$(SLICE_VIEWS)/tc_slice_ss_100C_1v60.lib SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) PLACE_DENSITY=$(TOP_FLOW_DENSITY) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) CLOCK_BALANCE_STEP=$(TOP_CLOCK_BALANCE_STEP) ROUTE_SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) THREADS=$(THREADS)
TOP_VIEW_FILES := $(TECH_LEF) $(SLICE_VIEWS)/tc_slice_ss_100C_1v60.lib $(SLICE_VIEWS)/tc_slice_ff_n40C_1v95.lib $(SRAM_LIB) $(SRAM_LEF)

.PHONY: place-top cts-top route-top final-top gds-top check-floorplan-top check-floorplan-top-bad
place-top: $(TOP)/5_place.def
cts-top: $(TOP)/6_cts.odb
route-top: $(TOP)/8_route.odb
final-top: $(TOP)/9_final.def
gds-top: $(TOP)/tc_top.gds

$(eval $(call digest_rule,place-top,$(TOP_PLACE_SCRIPTS) $(wildcard constraints/tc_top.*.sdc)))
$(TOP)/5_place.def: $(TOP_SYNTH)/tc_top.v $(call digest,place-top) $(TOP_VIEW_FILES)
	$(call layout,flow/top/place.tcl,$(TOP),place,$(TOP_ENV))
	cat $(TOP)/reports/place_summary.txt

TOP_CHECK_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) $(SLICE_VIEWS)/tc_slice.lef
check-floorplan-top: $(TOP)/5_place.def
	python3 scripts/check_floorplan.py --top --def $< $(foreach lef,$(TOP_CHECK_LEFS),--lef $(lef))

# the check must fail on a copy with one SRAM of the northern pair mirrored
check-floorplan-top-bad: $(TOP)/5_place.def
	mkdir -p $(BUILD)/floorplan_top_bad
	sed '/^ *- u_stream.u_buffer.u_sram2.u_macro /s/ N ;/ FS ;/' $< > $(BUILD)/floorplan_top_bad/5_place.def
	! python3 scripts/check_floorplan.py --top --def $(BUILD)/floorplan_top_bad/5_place.def $(foreach lef,$(TOP_CHECK_LEFS),--lef $(lef))

$(eval $(call digest_rule,cts-top,flow/top/cts.tcl flow/top/clock.tcl flow/top/clock_balance.tcl flow/common/spares.tcl flow/common/clock_leaves.tcl flow/common/extraction.tcl flow/top/libraries.tcl $(wildcard constraints/tc_top.*.sdc)))
$(TOP)/6_cts.odb: $(TOP)/5_place.def $(call digest,cts-top)
	$(call layout,flow/top/cts.tcl,$(TOP),cts,$(TOP_ENV))

$(eval $(call digest_rule,route-top,flow/top/route.tcl flow/top/global_route.tcl flow/top/libraries.tcl $(wildcard constraints/tc_top.*.sdc)))
$(TOP)/8_route.odb: $(TOP)/6_cts.odb $(call digest,route-top)
	$(call layout,flow/top/route.tcl,$(TOP),route,$(TOP_ENV))

# slew and capacitance misses that only extraction shows are mended on the
# routed database
$(eval $(call digest_rule,eco-top,flow/top/eco.tcl flow/top/clock_balance.tcl flow/common/extraction.tcl flow/top/libraries.tcl $(wildcard constraints/tc_top.*.sdc)))
$(TOP)/8_eco.odb: $(TOP)/8_route.odb $(call digest,eco-top)
	$(call layout,flow/top/eco.tcl,$(TOP),eco,$(TOP_ENV))

$(eval $(call digest_rule,final-top,flow/top/final.tcl flow/top/clock_balance.tcl flow/common/extraction.tcl flow/top/libraries.tcl $(wildcard constraints/tc_top.*.sdc)))
$(TOP)/9_final.def $(TOP)/9_final.v $(TOP)/9_final.ss_100C_1v60.spef &: $(TOP)/8_eco.odb $(call digest,final-top)
	$(call layout,flow/top/final.tcl,$(TOP),final,$(TOP_ENV))

# what power recovery could still give back on the routed top, reported
# and not written back; PROBE_SPEF_DIR names sign-off's parasitics instead
# of the flow's
.PHONY: recover-probe-top
recover-probe-top: $(TOP)/9_final.def
	$(call layout,flow/top/recover_probe.tcl,$(TOP),recover_probe,$(TOP_ENV))

# GDS of the top with the slice's and the SRAM's layouts
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
$(TOP)/tc_top.gds: $(TOP)/9_final.def $(SLICE)/tc_slice.gds flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --tech $(KLAYOUT_TECH) \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(SLICE_VIEWS)/tc_slice.lef,--lef $(lef)) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --gds $(SLICE)/tc_slice.gds --out $@

# small picture of the placed top for the README
.PHONY: picture-place-top
picture-place-top: $(TOP)/5_place.def flow/top/layout_picture.tcl
	LAYOUT_DEF=$(TOP)/5_place.def PICTURE=doc/tc_top_placed.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) SLICE_LEF=$(SLICE_VIEWS)/tc_slice.lef \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/layout_picture.tcl > $(TOP)/picture.log 2>&1

# small picture of the routed top for the README
.PHONY: picture-route-top
picture-route-top: $(TOP)/9_final.def flow/top/layout_picture.tcl
	LAYOUT_DEF=$(TOP)/9_final.def PICTURE=doc/tc_top_routed.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) SLICE_LEF=$(SLICE_VIEWS)/tc_slice.lef \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/layout_picture.tcl > $(TOP)/picture.log 2>&1

# small picture of the routed top's clock nets over its placement density
.PHONY: picture-clock-top
picture-clock-top: $(TOP)/9_final.def flow/top/clock_picture.tcl
	LAYOUT_DEF=$(TOP)/9_final.def PICTURE=doc/tc_top_clock.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) SLICE_LEF=$(SLICE_VIEWS)/tc_slice.lef \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/clock_picture.tcl > $(TOP)/clock_picture.log 2>&1

# small picture of the routed top with its spare groups marked
.PHONY: picture-spares-top
picture-spares-top: $(TOP)/9_final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) \
	  --lef $(SLICE_VIEWS)/tc_slice.lef --out doc/tc_top_spares.png
