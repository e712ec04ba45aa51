include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
BUILD := build

SLICE_RTL := rtl/tc_pkg.sv rtl/common/tc_clock_gate.sv rtl/common/tc_sync.sv $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := rtl/tc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/slice/*.sv))

# stages follow the content of their sources, not their dates: each stage
# depends on a digest of its sources that is rewritten only when it changes
.PHONY: FORCE
digest = $(BUILD)/digest/$(1).md5
define digest_rule
$(BUILD)/digest/$(1).md5: FORCE
	@mkdir -p $$(dir $$@)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SRAM views for the run: the LEF, the typical Liberty that the layout times
# with, and a view for each corner that sign-off and the project's timing
# scripts take by the corner's name. The views' generator rewrites a file
# only when its content changes, so the stages that read one follow its
# content.
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(BUILD)/views
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
sram_lib = $(VIEWS)/$(SRAM)_$(if $(filter tt_025C_1v80,$(1)),TT_1p8V_25C,$(1)).lib
SRAM_LIB := $(call sram_lib,tt_025C_1v80)
SRAM_LIBS := $(foreach corner,$(SRAM_CORNERS),$(call sram_lib,$(corner)))
SRAM_LEF := $(VIEWS)/$(SRAM).lef

.PHONY: views sram-views-bad
views: $(SRAM_LIBS) $(SRAM_LEF)

$(VIEWS)/sram_views.log: flow/common/sram_views.py
	mkdir -p $(VIEWS)
	python3 flow/common/sram_views.py $(VIEWS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	grep -v ' measured ' $@

$(SRAM_LIBS) $(SRAM_LEF): $(VIEWS)/sram_views.log ;

# the generator must fail where the kit's Liberty of one corner is missing
sram-views-bad:
	rm -rf $(VIEWS)/bad
	mkdir -p $(VIEWS)/bad/kit
	ln -s $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(VIEWS)/bad/kit
	! python3 flow/common/sram_views.py $(VIEWS)/bad/views --cell-libs $(VIEWS)/bad/kit > $(VIEWS)/bad/sram_views.log
	grep -x "FAIL the SRAM views for ff_n40C_1v95 were not written" $(VIEWS)/bad/sram_views.log

# technology LEF of the top's layout, with the PDK's hole areas
TECH_LEF := $(VIEWS)/sky130_fd_sc_hd.tlef
$(TECH_LEF): flow/common/tech_lef.py
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/common/tech_lef.py $(VIEWS)

# slice
SLICE_SYNTH := $(BUILD)/synth/tc_slice
SLICE := $(BUILD)/tc_slice
SLICE_FLOW_SDC := constraints/tc_slice.flow.sdc
SLICE_SDC_FILES := $(wildcard constraints/tc_slice.*.sdc)
SLICE_FLOOR_SCRIPTS := flow/slice/settings.tcl flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/pdn.tcl flow/common/scan_swap.tcl
SLICE_PLACE_SCRIPTS := flow/slice/settings.tcl flow/slice/place.tcl flow/slice/checks.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl

.PHONY: synth-slice floorplan-slice place-slice equivalence-slice early-slice check-floorplan-slice check-density-bad ci-slice clean-slice
synth-slice: $(SLICE_SYNTH)/tc_slice.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/5_place.def

$(eval $(call digest_rule,synth-slice,$(SLICE_RTL) $(SLICE_SDC_FILES) tools/synth.tcl))
$(SLICE_SYNTH)/tc_slice.v: $(call digest,synth-slice)
	$(call synthesize,tc_slice,$(SLICE_SYNTH),$(SLICE_FLOW_SDC),rst_n,$(SLICE_RTL),,,)

$(eval $(call digest_rule,floorplan-slice,$(SLICE_FLOOR_SCRIPTS) $(SLICE_SDC_FILES)))
$(SLICE)/2_floorplan.odb: $(SLICE_SYNTH)/tc_slice.v $(call digest,floorplan-slice)
	$(call layout,flow/slice/floorplan.tcl,$(SLICE),floorplan,SLICE_NETLIST=$< SLICE_SDC=$(SLICE_FLOW_SDC))

$(eval $(call digest_rule,place-slice,$(SLICE_PLACE_SCRIPTS)))
$(SLICE)/5_place.def: $(SLICE)/2_floorplan.odb $(call digest,place-slice)
	$(call layout,flow/slice/place.tcl,$(SLICE),place,SLICE_SDC=$(SLICE_FLOW_SDC))
	cat $(SLICE)/reports/place_summary.txt

equivalence-slice: $(SLICE)/5_place.def
	$(call equivalence,$(SLICE)/equivalence,tc_slice,$(SLICE)/5_place.odb,$(SLICE_SYNTH)/stages,$(SLICE_RTL))

SLICE_SIGNOFF ?= signoff/tc_slice.toml

early-slice: $(SLICE)/5_place.def
	signoff run $(SLICE_SIGNOFF) --early $< --out $(BUILD)/signoff/tc_slice.early -j $(THREADS)

check-floorplan-slice: $(SLICE)/5_place.def
	python3 scripts/check_floorplan.py --def $< --floorplan-def $(SLICE)/2_floorplan.def --settings flow/slice/settings.tcl

# the placement density must fail on a floorplan with ten rows cut
check-density-bad: $(SLICE)/2_floorplan.def
	mkdir -p $(BUILD)/density_bad
	awk '/^ROW / && ++rows <= 10 { next } { print }' $< > $(BUILD)/density_bad/2_floorplan.def
	! python3 scripts/layout_targets.py --slice-floorplan-def $(BUILD)/density_bad/2_floorplan.def \
	  --slice-lef $(SLICE_VIEWS)/tc_slice.lef --report $(BUILD)/density_bad/layout_targets.rpt

# the floorplan check must fail on a spare flop whose scan enable is cut
.PHONY: check-spares-bad
check-spares-bad: $(SLICE)/5_place.def
	mkdir -p $(BUILD)/spares_bad
	sed 's/ ( spare_core_g00_sdfrtp_2_0 SCE )//' $< > $(BUILD)/spares_bad/5_place.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/spares_bad/5_place.def --floorplan-def $(SLICE)/2_floorplan.def \
	  --settings flow/slice/settings.tcl > $(BUILD)/spares_bad/check.log
	grep "^FAIL spare flop spare_core_g00_sdfrtp_2_0 has its scan enable not tied low" $(BUILD)/spares_bad/check.log

ci-slice: place-slice equivalence-slice early-slice check-floorplan-slice

clean-slice:
	rm -rf $(SLICE_SYNTH) $(SLICE)

# top
TOP_SYNTH := $(BUILD)/synth/tc_top
TOP_SYNTH_SDC ?= constraints/tc_top.func.sdc

.PHONY: synth-top
synth-top: $(TOP_SYNTH)/tc_top.v

$(eval $(call digest_rule,synth-top,$(TOP_RTL) $(wildcard constraints/tc_top*.sdc) tools/synth.tcl))
$(TOP_SYNTH)/tc_top.v: $(call digest,synth-top) $(SRAM_LIB) $(SRAM_LEF)
	$(call synthesize,tc_top,$(TOP_SYNTH),$(TOP_SYNTH_SDC),core_rst_n hresetn,$(TOP_RTL),tc_slice,$(SRAM_LIB),$(SRAM_LEF))


# checks run by continuous integration
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 12
.PHONY: check check-early-top check-model check-function check-coverage check-mutants check-flow early-top

check-model:
	python3 -m unittest discover model
	python3 model/gen_cases.py --check

check-function:
	signoff run signoff/tc_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tc_top.function -j $(THREADS)
	signoff run signoff/tc_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tc_slice.function -j $(THREADS)

check-mutants:
	signoff run signoff/tc_top.toml --only mutants --out $(SIGNOFF_OUT)/tc_top.mutants -j $(SIGNOFF_JOBS)
	signoff run signoff/tc_slice.toml --only mutants --out $(SIGNOFF_OUT)/tc_slice.mutants -j $(SIGNOFF_JOBS)

# on the placed top, since the constraints name the spare gates that
# placement adds
early-top: $(BUILD)/tc_top/5_place.def views-slice
	signoff run signoff/tc_top.toml --early $< --out $(SIGNOFF_OUT)/tc_top.early -j $(THREADS)

check-flow:
	scripts/ci_flow.sh

check-coverage:
	signoff run signoff/tc_top.toml --only coverage --out $(SIGNOFF_OUT)/tc_top.coverage -j $(THREADS)
	signoff run signoff/tc_slice.toml --only coverage --out $(SIGNOFF_OUT)/tc_slice.coverage -j $(THREADS)

# continuous integration times the top against the placed slice's views
check-early-top:
	$(MAKE) early-top SLICE_VIEW_STAGE=5_place

check: check-model check-function check-coverage sim-bench four-state check-revision-bad check-test-mode-bad check-reset-edges-bad check-guards-bad sim-stream check-stream-bad check-mutants check-flow check-early-top

# slice views for the top: LEF, and Liberty one corner a session
SLICE_VIEW_STAGE ?= 9_final
SLICE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SLICE_VIEWS := $(SLICE)/views
.PHONY: views-slice
views-slice: $(foreach c,$(SLICE_CORNERS),$(SLICE_VIEWS)/tc_slice_$(c).lib)

$(eval $(call digest_rule,views-slice,flow/slice/views.tcl flow/slice/clock_window.py constraints/tc_slice.views.sdc constraints/tc_slice.ports.sdc))
# a routed slice is timed on its sign-off parasitics, so sign-off runs first
SLICE_VIEW_SPEF := $(if $(filter 9_final,$(SLICE_VIEW_STAGE)),$(SIGNOFF_OUT)/tc_slice/parasitics/%.spef)
$(SLICE_VIEWS)/tc_slice_%.lib: $(SLICE)/$(SLICE_VIEW_STAGE).def $(SLICE_VIEW_SPEF) $(call digest,views-slice)
	$(call layout,flow/slice/views.tcl,$(SLICE),views_$*,VIEW_CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) $(if $(SLICE_VIEW_SPEF),VIEW_SPEF=$(SIGNOFF_OUT)/tc_slice/parasitics/$*.spef))
	if [ $* = ss_100C_1v60 ]; then python3 flow/slice/clock_window.py $(SLICE_VIEWS)/tc_slice.lef; fi

$(SLICE_VIEWS)/tc_slice.lef: $(SLICE_VIEWS)/tc_slice_ss_100C_1v60.lib

# the top's floorplan, placement and later steps come from its own include.
-include flow/top/top.mk

# the bench's runs and the four-state reset check in the four-state simulator,
# on rtl/
SIM := $(BUILD)/sim
RTL_REVISION := 03
SIM_RUNS := workload slips_a slips_b slips_c skew fold maximum lock orbit reset_core reset_ahb ahb
SIM_PLUSARGS_workload := +test=workload
SIM_PLUSARGS_slips_a := +test=case +case=slips_a
SIM_PLUSARGS_slips_b := +test=case +case=slips_b
SIM_PLUSARGS_slips_c := +test=test_mode +case=slips_c
SIM_PLUSARGS_skew := +test=skew +case=skew
SIM_PLUSARGS_fold := +test=case +case=fold
SIM_PLUSARGS_maximum := +test=case +case=maximum
SIM_PLUSARGS_lock := +test=relock +case=lock
SIM_PLUSARGS_orbit := +test=event_count +case=orbit
SIM_PLUSARGS_reset_core := +test=reset_core +case=fold
SIM_PLUSARGS_reset_ahb := +test=reset_ahb +case=slips_b
SIM_PLUSARGS_ahb := +test=ahb +case=workload
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

.PHONY: sim-bench four-state
$(SIM)/files.f: FORCE
	@mkdir -p $(SIM)
	@printf '%s\n' $(KIT_MODELS) $(TOP_RTL) > $@

sim-bench: $(foreach run,$(SIM_RUNS),$(SIM)/$(run).log)

# The bench's runs carry a checker on each test_mode multiplexer, which fails
# a run where test_mode changes the multiplexer's output
# (tests/checks/tc_bypass_check.sv).
BYPASS_CHECKS := tests/checks/tc_bypass_check.sv tests/checks/tc_bypass_binds.sv

# each bridge's reset-ready flag (ahb_up, core_ready) must change only at an
# edge of its own clock outside test mode, or a reset of the other domain
# reaches its flops between edges.
EDGE_CHECKS := tests/checks/tc_edge_check.sv tests/checks/tc_edge_binds.sv

$(SIM)/%.log: $(SIM)/files.f FORCE
	$(call simulate,$(SIM)/files.f $(BYPASS_CHECKS) $(EDGE_CHECKS) tb/tc_top_tb.sv,tc_top_tb,1,$(SIM_PLUSARGS_$*) +revision=$(RTL_REVISION) +period_ns=12.5,$@)
	grep -c '^test_mode check: ' $@ | grep -qx 3 || { echo "$@: the test_mode checkers did not report"; exit 1; }
	grep -c '^reset edge check: ' $@ | grep -qx 2 || { echo "$@: the reset edge checkers did not report"; exit 1; }

four-state: $(SIM)/files.f
	$(call simulate,$(SIM)/files.f tb/four_state_tb.sv,four_state_tb,1,,$(SIM)/four_state.out)

# The bench must fail on this RTL taken as revision 0x01 (on ID) and as 0x00
# (on ID first, then on STATUS bit 3), and on a run with no revision or a
# malformed one. The relock run is the shortest that reaches orbit_error.
REVISION_BAD := $(SIM)/revision_bad
REVISION_BAD_RUN := +test=relock +case=lock +period_ns=12.5
# The test_mode checker must fail a run in which test_mode rises while the
# core reset's synchronizer still holds the reset tree's root low.
.PHONY: check-test-mode-bad
check-test-mode-bad: $(SIM)/files.f
	mkdir -p $(SIM)/test_mode_bad
	$(call simulate_failing,$(SIM)/files.f $(BYPASS_CHECKS) tests/checks/test_mode_bad_tb.sv,test_mode_bad_tb,1,,$(SIM)/test_mode_bad/run.log,while the inputs of tc_core_reset rst_n differ)

# the edge checkers must fail on each bridge with its old synchronizer,
# which the other domain's reset cleared directly: hresetn in the AHB reset
# run, core_rst_n in the core reset run.
RESET_EDGES_BAD := $(SIM)/reset_edges_bad
.PHONY: check-reset-edges-bad
check-reset-edges-bad: $(SIM)/files.f
	rm -rf $(RESET_EDGES_BAD)
	mkdir -p $(RESET_EDGES_BAD)
	sed "/u_ahb_reset_sync (/,/);/{s/(rst_n),/(hresetn),/;s/\.d  *(hresetn)/.d     (1'b1)/}" \
	  rtl/top/tc_bridge_core.sv > $(RESET_EDGES_BAD)/tc_bridge_core.sv
	! cmp -s rtl/top/tc_bridge_core.sv $(RESET_EDGES_BAD)/tc_bridge_core.sv
	sed 's|^rtl/top/tc_bridge_core.sv$$|$(RESET_EDGES_BAD)/tc_bridge_core.sv|' $(SIM)/files.f > $(RESET_EDGES_BAD)/core.f
	grep -qx '$(RESET_EDGES_BAD)/tc_bridge_core.sv' $(RESET_EDGES_BAD)/core.f
	$(call simulate_failing,$(RESET_EDGES_BAD)/core.f $(BYPASS_CHECKS) $(EDGE_CHECKS) tb/tc_top_tb.sv,tc_top_tb,1,$(SIM_PLUSARGS_reset_ahb) +revision=$(RTL_REVISION) +period_ns=12.5,$(RESET_EDGES_BAD)/core.log,tc_bridge_core ahb_up changed to)
	sed '/tc_sync_no_reset u_core_reset_sync (/,/);/{s/tc_sync_no_reset/tc_sync/;s/\.clk (hclk),/.clk   (hclk),\n    .rst_n (core_rst_n),/}' \
	  rtl/top/tc_bridge_ahb.sv > $(RESET_EDGES_BAD)/tc_bridge_ahb.sv
	! cmp -s rtl/top/tc_bridge_ahb.sv $(RESET_EDGES_BAD)/tc_bridge_ahb.sv
	sed 's|^rtl/top/tc_bridge_ahb.sv$$|$(RESET_EDGES_BAD)/tc_bridge_ahb.sv|' $(SIM)/files.f > $(RESET_EDGES_BAD)/ahb.f
	grep -qx '$(RESET_EDGES_BAD)/tc_bridge_ahb.sv' $(RESET_EDGES_BAD)/ahb.f
	$(call simulate_failing,$(RESET_EDGES_BAD)/ahb.f $(BYPASS_CHECKS) $(EDGE_CHECKS) tb/tc_top_tb.sv,tc_top_tb,1,$(SIM_PLUSARGS_reset_core) +revision=$(RTL_REVISION) +period_ns=12.5,$(RESET_EDGES_BAD)/ahb.log,tc_bridge_ahb core_ready changed to)

.PHONY: check-revision-bad
check-revision-bad: $(SIM)/files.f
	mkdir -p $(REVISION_BAD)
	$(call simulate_failing,$(SIM)/files.f tb/tc_top_tb.sv,tc_top_tb,1,$(REVISION_BAD_RUN) +revision=01,$(REVISION_BAD)/at_01.log,ID reads 0x7c010103)
	$(call simulate_failing,$(SIM)/files.f tb/tc_top_tb.sv,tc_top_tb,1,$(REVISION_BAD_RUN) +revision=00,$(REVISION_BAD)/at_00.log,ID reads 0x7c010103)
	grep -m 1 -F '(differs in bit 3 orbit_error)' $(REVISION_BAD)/at_00.log
	$(call simulate_failing,$(SIM)/files.f tb/tc_top_tb.sv,tc_top_tb,1,$(REVISION_BAD_RUN),$(REVISION_BAD)/no_revision.log,no layout revision given)
	$(call simulate_failing,$(SIM)/files.f tb/tc_top_tb.sv,tc_top_tb,1,$(REVISION_BAD_RUN) +revision=1x,$(REVISION_BAD)/malformed_revision.log,is not a layout revision)

# Two of the bench's own checks on bad inputs, in the relock run that holds
# them. The stimulus guard must stop a copy of the bench whose first-cycle
# fast_bcr lands on crossing 0, and the clear sweep must see a STATUS bit
# beside the two flags, here bit 4 set by a copy of the RTL whenever both
# flags are set.
GUARDS_BAD := $(SIM)/guards_bad
COMMA := ,
.PHONY: check-guards-bad
check-guards-bad: $(SIM)/files.f
	rm -rf $(GUARDS_BAD)
	mkdir -p $(GUARDS_BAD)/bench $(GUARDS_BAD)/rtl
	sed 's/^  cycle = core_cycle + 4;$$/  cycle = crossing_zero_cycle + 2 * ORBIT * ((core_cycle + 4 - crossing_zero_cycle) \/ (2 * ORBIT) + 1);/' \
	  tb/tc_tests.svh > $(GUARDS_BAD)/bench/tc_tests.svh
	! cmp -s tb/tc_tests.svh $(GUARDS_BAD)/bench/tc_tests.svh
	{ echo +incdir+$(GUARDS_BAD)/bench; cat $(SIM)/files.f; } > $(GUARDS_BAD)/stimulus.f
	$(call simulate_failing,$(GUARDS_BAD)/stimulus.f tb/tc_top_tb.sv,tc_top_tb,1,$(REVISION_BAD_RUN) +revision=$(RTL_REVISION),$(GUARDS_BAD)/stimulus.log,finds crossing 0$(COMMA) so it cannot set orbit_error)
	sed "s/{28'd0, orbit_error_flag, buffer_ready/{27'd0, orbit_error_flag \&\& bcr_error_flag, orbit_error_flag, buffer_ready/" \
	  rtl/top/tc_core_registers.sv > $(GUARDS_BAD)/rtl/tc_core_registers.sv
	! cmp -s rtl/top/tc_core_registers.sv $(GUARDS_BAD)/rtl/tc_core_registers.sv
	sed 's|^rtl/top/tc_core_registers.sv$$|$(GUARDS_BAD)/rtl/tc_core_registers.sv|' $(SIM)/files.f > $(GUARDS_BAD)/sweep.f
	grep -qx '$(GUARDS_BAD)/rtl/tc_core_registers.sv' $(GUARDS_BAD)/sweep.f
	$(call simulate_failing,$(GUARDS_BAD)/sweep.f tb/tc_top_tb.sv,tc_top_tb,1,$(REVISION_BAD_RUN) +revision=$(RTL_REVISION),$(GUARDS_BAD)/sweep.log,in clear attempt)

# The stream bench's runs, and the bench on two copies of the RTL that it
# must fail: one numbers the events still in the slices from the new count
# after a restart, the other takes each frame's limit from its own number.
STREAM_BENCH := tests/benches/tc_top_stream_tb.sv
STREAM_RUNS := restart step_1 step_2 step_3 wrap
STREAM := $(SIM)/stream
STREAM_BAD := $(SIM)/stream_bad
.PHONY: sim-stream check-stream-bad
sim-stream: $(foreach run,$(STREAM_RUNS),$(STREAM)/$(run).log)

$(STREAM)/%.log: $(SIM)/files.f FORCE
	@mkdir -p $(STREAM)
	$(call simulate,$(SIM)/files.f $(STREAM_BENCH),tc_top_stream_tb,1,+test=$* +period_ns=12.5,$@)

check-stream-bad: $(SIM)/files.f
	rm -rf $(STREAM_BAD)
	mkdir -p $(STREAM_BAD)/numbering $(STREAM_BAD)/limits
	sed "s/count_line\[SLICE_CROSSINGS-2\]} - 13'd1/base} - 13'(SLICE_CROSSINGS)/" \
	  rtl/top/tc_fast_control.sv > $(STREAM_BAD)/numbering/tc_fast_control.sv
	! cmp -s rtl/top/tc_fast_control.sv $(STREAM_BAD)/numbering/tc_fast_control.sv
	sed 's|^rtl/top/tc_fast_control.sv$$|$(STREAM_BAD)/numbering/tc_fast_control.sv|' $(SIM)/files.f > $(STREAM_BAD)/numbering.f
	grep -qx '$(STREAM_BAD)/numbering/tc_fast_control.sv' $(STREAM_BAD)/numbering.f
	$(call simulate_failing,$(STREAM_BAD)/numbering.f $(STREAM_BENCH),tc_top_stream_tb,1,+test=restart +period_ns=12.5,$(STREAM_BAD)/numbering.log,carries event)
	sed -e "s/loop_next_resync <= low_resync\[0\];/loop_next_resync <= low_event == 12'd1;/" \
	  -e "s/loop_later_resync <= low_resync\[1\];/loop_later_resync <= low_event == 12'd0;/" \
	  rtl/top/tc_packer.sv > $(STREAM_BAD)/limits/tc_packer.sv
	! cmp -s rtl/top/tc_packer.sv $(STREAM_BAD)/limits/tc_packer.sv
	grep -qF "loop_next_resync <= low_event == 12'd1;" $(STREAM_BAD)/limits/tc_packer.sv
	grep -qF "loop_later_resync <= low_event == 12'd0;" $(STREAM_BAD)/limits/tc_packer.sv
	sed 's|^rtl/top/tc_packer.sv$$|$(STREAM_BAD)/limits/tc_packer.sv|' $(SIM)/files.f > $(STREAM_BAD)/limits.f
	grep -qx '$(STREAM_BAD)/limits/tc_packer.sv' $(STREAM_BAD)/limits.f
	$(call simulate_failing,$(STREAM_BAD)/limits.f $(STREAM_BENCH),tc_top_stream_tb,1,+test=step_1 +period_ns=12.5,$(STREAM_BAD)/limits.log,the limit rule gives)

# slice clock tree, routing and final database, outside CI
.PHONY: cts-slice route-slice final-slice
cts-slice: $(SLICE)/6_cts.odb
route-slice: $(SLICE)/8_route.odb
final-slice: $(SLICE)/9_final.def

SLICE_STAGE_SCRIPTS := flow/common/spares.tcl flow/common/clock_leaves.tcl flow/slice/settings.tcl flow/slice/corners.tcl flow/common/extraction.tcl $(SLICE_SDC_FILES)
$(eval $(call digest_rule,cts-slice,flow/slice/cts.tcl $(SLICE_STAGE_SCRIPTS)))
$(SLICE)/6_cts.odb: $(SLICE)/5_place.def $(call digest,cts-slice)
	$(call layout,flow/slice/cts.tcl,$(SLICE),cts,SLICE_SDC=$(SLICE_FLOW_SDC))

$(eval $(call digest_rule,route-slice,flow/slice/route.tcl $(SLICE_STAGE_SCRIPTS)))
$(SLICE)/8_route.odb: $(SLICE)/6_cts.odb $(call digest,route-slice)
	$(call layout,flow/slice/route.tcl,$(SLICE),route,SLICE_SDC=$(SLICE_FLOW_SDC))

# hold misses that only extraction shows are mended on the routed database
$(eval $(call digest_rule,eco-slice,flow/slice/eco.tcl $(SLICE_STAGE_SCRIPTS)))
$(SLICE)/8_eco.odb: $(SLICE)/8_route.odb $(call digest,eco-slice)
	$(call layout,flow/slice/eco.tcl,$(SLICE),eco,SLICE_SDC=$(SLICE_FLOW_SDC))

$(eval $(call digest_rule,final-slice,flow/slice/final.tcl $(SLICE_STAGE_SCRIPTS)))
$(SLICE)/9_final.def $(SLICE)/9_final.v $(SLICE)/9_final.ss_100C_1v60.spef &: $(SLICE)/8_eco.odb $(call digest,final-slice)
	$(call layout,flow/slice/final.tcl,$(SLICE),final,SLICE_SDC=$(SLICE_FLOW_SDC))

# what power recovery could still give back on the routed slice, reported
# and not written back; PROBE_SPEF_DIR names sign-off's parasitics instead
# of the flow's
.PHONY: recover-probe-slice
recover-probe-slice: $(SLICE)/9_final.def
	$(call layout,flow/slice/recover_probe.tcl,$(SLICE),recover_probe,SLICE_SDC=$(SLICE_FLOW_SDC))

# GDS of the slice, its pins drawn on the routing datatype too
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
CELL_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
PYTHON_EXE ?= python3
.PHONY: gds-slice
gds-slice: $(SLICE)/tc_slice.gds

$(SLICE)/tc_slice.gds: $(SLICE)/9_final.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --tech $(KLAYOUT_TECH) \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --gds $(CELL_GDS) --copy-pins --out $@

# scan flush through every chain, on the placed netlists (CI) and on the
# final ones (sign-off)
SCAN_FLUSH := $(BUILD)/scan
SCAN_STAGE ?= 5_place
.PHONY: scan-flush-slice scan-flush-top scan-flush-bad
scan-flush-slice: $(SLICE)/$(SCAN_STAGE).def
	$(call scan_flush,$(SCAN_FLUSH)/tc_slice,--top tc_slice --netlist $(SLICE)/$(SCAN_STAGE).v --models $(KIT_MODELS) --clock core_clk --high scan_en test_mode rst_n)

scan-flush-top: $(TOP)/$(SCAN_STAGE).def $(SLICE)/$(SCAN_STAGE).def
	$(call scan_flush,$(SCAN_FLUSH)/tc_top,--top tc_top --netlist $(TOP)/$(SCAN_STAGE).v --netlist $(SLICE)/$(SCAN_STAGE).v --order $(TOP)/reports/scan_order.txt --models $(KIT_MODELS) --clock core_clk hclk --high scan_en test_mode core_rst_n hresetn)

# the flush must fail on a slice netlist with one scan input cut
scan-flush-bad: $(SLICE)/5_place.def
	mkdir -p $(SCAN_FLUSH)/cut
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(SLICE)/5_place.v > $(SCAN_FLUSH)/cut/tc_slice.v
	! ( $(call scan_flush,$(SCAN_FLUSH)/cut,--top tc_slice --netlist $(SCAN_FLUSH)/cut/tc_slice.v --models $(KIT_MODELS) --clock core_clk --high scan_en test_mode rst_n) )

# flat timing across both levels and the targets that sign-off does not
# measure, on the sign-off runs' final netlists and extracted parasitics
FLAT := $(BUILD)/flat
TOP_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/tc_top
SLICE_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/tc_slice
flat_environment = PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) FLAT_SRAM_LEF=$(SRAM_LEF) FLAT_SRAM_LIB=$(call sram_lib,$(1)) \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP_NETLIST=$(TOP_SIGNOFF_RUN)/layout/final.v FLAT_SLICE_NETLIST=$(SLICE_SIGNOFF_RUN)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF_RUN)/parasitics/$(1).spef FLAT_SLICE_SPEF=$(SLICE_SIGNOFF_RUN)/parasitics/$(1).spef
.PHONY: flat-timing clock-targets layout-targets targets
# every mode and corner runs, and the target fails if any of them failed
FLAT_RUNS := func_ss_100C_1v60 shift_ss_100C_1v60 func_ff_n40C_1v95 shift_ff_n40C_1v95
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).done)
	@for run in $(FLAT_RUNS); do grep -q '^PASS' $(FLAT)/$$run.log || { echo "flat timing: $$run did not pass"; failed=1; }; done; [ -z "$$failed" ]

flat_checks = $(if $(findstring ff_,$(1)),FLAT_CHECKS=hold)
$(FLAT)/%.done: $(SRAM_LIBS) $(SRAM_LEF) FORCE
	-$(call timing_script,scripts/flat_timing.tcl,$(FLAT)/$*.log,$(call flat_environment,$(word 2,$(subst _, ,$*))_$(word 3,$(subst _, ,$*))_$(word 4,$(subst _, ,$*)),$(word 1,$(subst _, ,$*))) $(call flat_checks,$*) FLAT_REPORT=$(FLAT)/$*.rpt)
	@touch $@

# scan_en as a signal, flat across both levels, in mode shift, whose clock
# rate is the one at which scan_en changes; seen failing with a budget that
# leaves the paths no time. scan-enable-timing-func measures the functional
# rate, outside make signoff, and stops on its result.
SCAN_EN_RUNS := shift_ss_100C_1v60 shift_ff_n40C_1v95
SCAN_EN_MIN_ENDPOINTS := 19000
scan_en_environment = $(call flat_environment,$(1),$(2)) SCAN_EN_MIN_ENDPOINTS=$(SCAN_EN_MIN_ENDPOINTS)
.PHONY: scan-enable-timing scan-enable-timing-bad scan-enable-timing-func
scan-enable-timing: $(foreach run,$(SCAN_EN_RUNS),$(FLAT)/scan_en_$(run).done)
	@for run in $(SCAN_EN_RUNS); do grep -q '^PASS' $(FLAT)/scan_en_$$run.log || { echo "scan enable timing: $$run did not pass"; failed=1; }; done; [ -z "$$failed" ]

$(FLAT)/scan_en_%.done: $(SRAM_LIBS) $(SRAM_LEF) FORCE
	-$(call timing_script,scripts/scan_enable_timing.tcl,$(FLAT)/scan_en_$*.log,$(call scan_en_environment,$(word 2,$(subst _, ,$*))_$(word 3,$(subst _, ,$*))_$(word 4,$(subst _, ,$*)),$(word 1,$(subst _, ,$*))) SCAN_EN_REPORT=$(FLAT)/scan_en_$*.rpt)
	@touch $@

scan-enable-timing-bad: $(SRAM_LIBS) $(SRAM_LEF)
	-$(call timing_script,scripts/scan_enable_timing.tcl,$(FLAT)/bad/scan_en_late.log,$(call scan_en_environment,ss_100C_1v60,shift) SCAN_EN_MAX_DELAY=49.0 SCAN_EN_REPORT=$(FLAT)/bad/scan_en_late.rpt)
	grep -E "^FAIL scan enable timing, ss_100C_1v60, shift: [0-9]+ endpoints miss setup$$" $(FLAT)/bad/scan_en_late.log

scan-enable-timing-func: $(SRAM_LIBS) $(SRAM_LEF)
	-$(call timing_script,scripts/scan_enable_timing.tcl,$(FLAT)/scan_en_func_ss_100C_1v60.log,$(call scan_en_environment,ss_100C_1v60,func) SCAN_EN_REPORT=$(FLAT)/scan_en_func_ss_100C_1v60.rpt)
	-$(call timing_script,scripts/scan_enable_timing.tcl,$(FLAT)/scan_en_func_ff_n40C_1v95.log,$(call scan_en_environment,ff_n40C_1v95,func) SCAN_EN_REPORT=$(FLAT)/scan_en_func_ff_n40C_1v95.rpt)

# the SRAMs' paths at each corner in both modes: read capture, the inputs of
# both ports, the clock pins' pulse width and period; sram-paths-typical
# times them with the typical view at every corner, as release 2.0 was
# timed, for the record of what the corner views change
SRAM_PATH_RUNS := func_ss_100C_1v60 shift_ss_100C_1v60 func_ff_n40C_1v95 shift_ff_n40C_1v95
run_corner = $(word 2,$(subst _, ,$(1)))_$(word 3,$(subst _, ,$(1)))_$(word 4,$(subst _, ,$(1)))
run_mode = $(word 1,$(subst _, ,$(1)))
.PHONY: sram-paths sram-paths-bad sram-paths-typical
sram-paths: $(foreach run,$(SRAM_PATH_RUNS),$(FLAT)/sram_$(run).done)
	@for run in $(SRAM_PATH_RUNS); do grep -q '^PASS' $(FLAT)/sram_$$run.log || { echo "SRAM paths: $$run did not pass"; failed=1; }; done; [ -z "$$failed" ]

$(FLAT)/sram_%.done: $(SRAM_LIBS) $(SRAM_LEF) FORCE
	-$(call timing_script,scripts/sram_paths.tcl,$(FLAT)/sram_$*.log,$(call flat_environment,$(call run_corner,$*),$(call run_mode,$*)) SRAM_REPORT=$(FLAT)/sram_$*.rpt SRAM_PATHS=$(FLAT)/sram_$*.paths)
	@touch $@

# the check must fail with a slow view whose clock pins need 7 ns of pulse
# width, more than the 6.25 ns phase of core_clk
sram-paths-bad: $(SRAM_LIBS) $(SRAM_LEF)
	mkdir -p $(FLAT)/bad
	sed 's/values("1.9818");/values("7.0000");/' $(call sram_lib,ss_100C_1v60) > $(FLAT)/bad/$(notdir $(call sram_lib,ss_100C_1v60))
	test $$(grep -c 'values("7.0000");' $(FLAT)/bad/$(notdir $(call sram_lib,ss_100C_1v60))) -eq 4
	-$(call timing_script,scripts/sram_paths.tcl,$(FLAT)/bad/sram_wide_pulse.log,$(call flat_environment,ss_100C_1v60,func) \
	  FLAT_SRAM_LIB=$(FLAT)/bad/$(notdir $(call sram_lib,ss_100C_1v60)) SRAM_REPORT=$(FLAT)/bad/sram_wide_pulse.rpt)
	grep -E "^min_pulse_width worst +-[0-9.]+ ns over 16 SRAM clock pin checks$$" $(FLAT)/bad/sram_wide_pulse.log
	grep "^FAIL SRAM paths, ss_100C_1v60, func" $(FLAT)/bad/sram_wide_pulse.log

sram-paths-typical: $(SRAM_LIBS) $(SRAM_LEF)
	for run in $(SRAM_PATH_RUNS); do \
	  $(MAKE) --no-print-directory $(FLAT)/typical/sram_$$run.log || exit 1; done

$(FLAT)/typical/sram_%.log: FORCE
	-$(call timing_script,scripts/sram_paths.tcl,$@,$(call flat_environment,$(call run_corner,$*),$(call run_mode,$*)) FLAT_SRAM_LIB=$(SRAM_LIB) FLAT_SRAM_TYPICAL=1 SRAM_REPORT=$(FLAT)/typical/sram_$*.rpt SRAM_PATHS=$(FLAT)/typical/sram_$*.paths)

clock-targets: $(SRAM_LIBS) $(SRAM_LEF)
	$(call timing_script,scripts/clock_targets.tcl,$(FLAT)/clock_targets.log,$(call flat_environment,ss_100C_1v60,func) CLOCK_REPORT=$(FLAT)/clock_targets.rpt)

layout-targets: $(SLICE)/9_final.def $(TOP)/9_final.def
	mkdir -p $(FLAT)
	python3 scripts/layout_targets.py --slice-floorplan-def $(SLICE)/2_floorplan.def --slice-def $(SLICE)/9_final.def --top-def $(TOP)/9_final.def \
	  --slice-lef $(SLICE_VIEWS)/tc_slice.lef --settings flow/slice/settings.tcl --report $(FLAT)/layout_targets.rpt

targets: flat-timing clock-targets layout-targets

# spare groups: in place and behind their own gates, at both levels
.PHONY: spare-groups spare-groups-bad spare-timing spare-timing-bad
SPARES := $(BUILD)/spares
spare-groups: $(SLICE)/9_final.def $(TOP)/9_final.def
	mkdir -p $(SPARES)
	python3 scripts/check_spares.py --def $(SLICE)/9_final.def --placed-def $(SLICE)/5_place.def | tee $(SPARES)/tc_slice.log
	python3 scripts/check_spares.py --def $(TOP)/9_final.def --placed-def $(TOP)/5_place.def | tee $(SPARES)/tc_top.log

# the check must fail on a top with one spare cell moved, and on one whose
# spare flop takes its clock through another cell
spare-groups-bad: $(TOP)/9_final.def
	mkdir -p $(SPARES)/bad
	sed '/^ *- spare_band_g00_nand2_2_0 /s/ FIXED ( \([0-9]*\)0 / FIXED ( \11 /' $< > $(SPARES)/bad/moved.def
	! python3 scripts/check_spares.py --def $(SPARES)/bad/moved.def --placed-def $(TOP)/5_place.def > $(SPARES)/bad/moved.log
	grep "^FAIL spare_band_g00: spare_band_g00_nand2_2_0 was" $(SPARES)/bad/moved.log
	sed 's/( spare_band_g00_sdfrtp_2_0 CLK )/( spare_band_g00_buf_4 A )/' $< > $(SPARES)/bad/between.def
	! python3 scripts/check_spares.py --def $(SPARES)/bad/between.def --placed-def $(TOP)/5_place.def > $(SPARES)/bad/between.log
	grep "^FAIL spare_band_g00: net spare_band_g00_gclk behind the gate holds" $(SPARES)/bad/between.log

# every group enabled, with a direct link to and from the nearest register,
# in both modes at the fast and slow corners
SPARE_RUNS := func_ff_n40C_1v95 shift_ff_n40C_1v95 func_ss_100C_1v60 shift_ss_100C_1v60
spare_environment = $(call flat_environment,$(1),$(2)) SPARE_TOP_DEF=$(TOP)/9_final.def SPARE_SLICE_DEF=$(SLICE)/9_final.def
spare-timing: $(foreach run,$(SPARE_RUNS),$(SPARES)/$(run).done)
	@for run in $(SPARE_RUNS); do grep -q '^PASS' $(SPARES)/$$run.log || { echo "spare timing: $$run did not pass"; failed=1; }; done; [ -z "$$failed" ]

$(SPARES)/%.done: $(SRAM_LIBS) $(SRAM_LEF) FORCE
	-$(call timing_script,scripts/spare_timing.tcl,$(SPARES)/$*.log,$(call spare_environment,$(word 2,$(subst _, ,$*))_$(word 3,$(subst _, ,$*))_$(word 4,$(subst _, ,$*)),$(word 1,$(subst _, ,$*))) SPARE_REPORT=$(SPARES)/$*.rpt)
	@touch $@

# The check must fail with one top group's gate on an early leaf: the leaf
# that clocks the merge's second clock gate, about 1 ns ahead of the
# registers behind that gate, and the clock root's output, some 3 ns ahead
# of the group's neighbours.
SPARE_BAD_GROUP := spare_band_g05
SPARE_BAD_LEAF_GATE := u_stream.u_merge.u_gate_second.u_cell
spare_gate_clock = python3 -c "import re,sys; text=open(sys.argv[1]).read(); \
  start=text.index(' $(SPARE_BAD_GROUP)_sdlclkp_2 ('); end=text.index(');', start); \
  source=sys.argv[3]; \
  source=source if source.startswith('net:') else 'net:' + re.search(r'\.CLK\(([^)]*)\)', text[re.search(re.escape(chr(92) + source) + r' +\\(', text).start():]).group(1); \
  open(sys.argv[2], 'w').write(text[:start] + re.sub(r'\.CLK\([^)]*\)', '.CLK(' + source[4:] + ')', text[start:end]) + text[end:])" \
  $(TOP_SIGNOFF_RUN)/layout/final.v $(1) $(2)
spare-timing-bad: $(SRAM_LIBS) $(SRAM_LEF)
	mkdir -p $(SPARES)/bad
	$(call spare_gate_clock,$(SPARES)/bad/early_leaf.v,$(SPARE_BAD_LEAF_GATE))
	! cmp -s $(TOP_SIGNOFF_RUN)/layout/final.v $(SPARES)/bad/early_leaf.v
	-$(call timing_script,scripts/spare_timing.tcl,$(SPARES)/bad/early_leaf.log,$(call spare_environment,ff_n40C_1v95,func) FLAT_TOP_NETLIST=$(SPARES)/bad/early_leaf.v SPARE_REPORT=$(SPARES)/bad/early_leaf.rpt)
	grep "^FAIL spare timing, ff_n40C_1v95, func" $(SPARES)/bad/early_leaf.log
	grep -E "^worst link hold -[0-9.]+ ns at $(SPARE_BAD_GROUP)$$" $(SPARES)/bad/early_leaf.log
	$(call spare_gate_clock,$(SPARES)/bad/clock_root.v,net:clock_root_out)
	-$(call timing_script,scripts/spare_timing.tcl,$(SPARES)/bad/clock_root.log,$(call spare_environment,ff_n40C_1v95,func) FLAT_TOP_NETLIST=$(SPARES)/bad/clock_root.v SPARE_REPORT=$(SPARES)/bad/clock_root.rpt)
	grep "^FAIL spare timing, ff_n40C_1v95, func" $(SPARES)/bad/clock_root.log
	grep -E "^worst link hold -[0-9.]+ ns at $(SPARE_BAD_GROUP)$$" $(SPARES)/bad/clock_root.log

# drawn metal of each layer over the block's area, against the PDK's
# density rules for a whole chip, outside make signoff; the bad input is the
# slice with a met2 sheet over its whole area
DENSITY := $(BUILD)/density
.PHONY: metal-density metal-density-bad
metal-density: $(SLICE)/tc_slice.gds $(TOP)/tc_top.gds
	mkdir -p $(DENSITY)
	$(PYTHON_EXE) scripts/metal_density.py --gds $(SLICE)/tc_slice.gds > $(DENSITY)/tc_slice.log; status=$$?; cat $(DENSITY)/tc_slice.log; exit $$status
	$(PYTHON_EXE) scripts/metal_density.py --gds $(TOP)/tc_top.gds > $(DENSITY)/tc_top.log; status=$$?; cat $(DENSITY)/tc_top.log; exit $$status

metal-density-bad: $(SLICE)/tc_slice.gds
	mkdir -p $(DENSITY)/bad
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  top.shapes(layout.layer(69, 20)).insert(top.bbox()); layout.write(sys.argv[2])" $(SLICE)/tc_slice.gds $(DENSITY)/bad/tc_slice.gds
	! $(PYTHON_EXE) scripts/metal_density.py --gds $(DENSITY)/bad/tc_slice.gds > $(DENSITY)/bad/tc_slice.log
	cat $(DENSITY)/bad/tc_slice.log
	grep "^FAIL met2: density 100.0%" $(DENSITY)/bad/tc_slice.log

# the layout tool's extraction of the routed slice against sign-off's, and
# OpenROAD's extraction of the same DEF with sign-off's rules and cuts
.PHONY: extraction-compare-slice
extraction-compare-slice: $(SLICE)/9_final.def
	mkdir -p $(BUILD)/extraction_compare
	COMPARE_LEFS="$(CELL_LEFS)" COMPARE_DEF=$(SLICE)/9_final.def COMPARE_SPEF=$(BUILD)/extraction_compare/tc_slice_ss_100C_1v60.spef \
	  COMPARE_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	  openroad -no_init -exit scripts/extraction_compare.tcl > $(BUILD)/extraction_compare/extract.log 2>&1
	python3 scripts/spef_compare.py --label sign-off --spef $(SLICE_SIGNOFF_RUN)/parasitics/ss_100C_1v60.spef \
	  --label layout --spef $(SLICE)/9_final.ss_100C_1v60.spef \
	  --label openroad --spef $(BUILD)/extraction_compare/tc_slice_ss_100C_1v60.spef | tee $(BUILD)/extraction_compare/compare.txt

# Every level to GDS and the sign-off runs, then the project's own scripts.
# Every step runs, and the target fails at the end if any of them failed.
# The layout repeats exactly only at one thread count, which is pinned here.
SIGNOFF_THREADS := 8
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) gds-slice THREADS=$(SIGNOFF_THREADS) || failed="$$failed slice-layout"; \
	signoff run signoff/tc_slice.toml --out $(SIGNOFF_OUT)/tc_slice -j $(SIGNOFF_THREADS) || failed="$$failed tc_slice"; \
	$(MAKE) views-slice THREADS=$(SIGNOFF_THREADS) || failed="$$failed slice-views"; \
	$(MAKE) gds-top THREADS=$(SIGNOFF_THREADS) || failed="$$failed top-layout"; \
	signoff run signoff/tc_top.toml --out $(SIGNOFF_OUT)/tc_top -j $(SIGNOFF_THREADS) || failed="$$failed tc_top"; \
	$(MAKE) spare-groups spare-groups-bad THREADS=$(SIGNOFF_THREADS) || failed="$$failed spare_groups"; \
	$(MAKE) spare-timing spare-timing-bad THREADS=$(SIGNOFF_THREADS) || failed="$$failed spare_timing"; \
	$(MAKE) scan-flush-slice scan-flush-top SCAN_STAGE=9_final THREADS=$(SIGNOFF_THREADS) || failed="$$failed scan_shift"; \
	$(MAKE) flat-timing clock-targets layout-targets THREADS=$(SIGNOFF_THREADS) || failed="$$failed targets"; \
	$(MAKE) sram-paths sram-paths-bad THREADS=$(SIGNOFF_THREADS) || failed="$$failed sram_paths"; \
	$(MAKE) scan-enable-timing scan-enable-timing-bad THREADS=$(SIGNOFF_THREADS) || failed="$$failed scan_enable"; \
	$(MAKE) handoff handoff-clock-check model-check model-check-bad THREADS=$(SIGNOFF_THREADS) || failed="$$failed handoff"; \
	$(MAKE) -j$(SIGNOFF_THREADS) handoff-sdc-check handoff-sdc-check-bad THREADS=$(SIGNOFF_THREADS) || failed="$$failed handoff_sdc"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# hand-off views for chip integration
RELEASE_TOP := $(TOP)
RELEASE_TOP_SIGNOFF := $(SIGNOFF_OUT)/tc_top
-include flow/handoff.mk

# a metal-only change on the routed top
-include flow/eco.mk
