HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUN := $(HANDOFF)/run
HANDOFF_CORNERS := $(SLICE_CORNERS)

# sign-off constraints of each mode, the views SDC that the timing views are
# written from, at the top the layout's SDC that the clock view runs with,
# and the files that they source beside them
mode_sdc = $(shell sed -n 's/^sdc = \[\(.*\)\]$$/\1/p' signoff/$(1).toml | tr -d '",')
sourced_sdc = $(foreach file,$(1),$(file) $(call sourced_sdc,$(addprefix $(dir $(file)),$(shell sed -n 's/^source \[file join \[file dirname \[info script\]\] \([^]]*\)\]$$/\1/p' $(file)))))
HANDOFF_SLICE_SDC := $(sort $(call sourced_sdc,$(call mode_sdc,tc_slice) constraints/tc_slice.views.sdc))
HANDOFF_TOP_SDC := $(sort $(call sourced_sdc,$(call mode_sdc,tc_top) constraints/tc_top.views.sdc constraints/tc_top.flow.sdc))

define copy_view
mkdir -p $(@D)
cp $< $@
endef

# sign-off writes the parasitics, which the hand-off only copies
$(SIGNOFF_OUT)/%.spef:
	@echo "handoff: $@ is missing, so sign-off must run first" >&2
	@exit 1

# slice
HANDOFF_SLICE := $(HANDOFF)/tc_slice
HANDOFF_SLICE_FILES := $(HANDOFF_SLICE)/gds/tc_slice.gds $(HANDOFF_SLICE)/lef/tc_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/lib/tc_slice_$(corner).lib) \
  $(HANDOFF_SLICE)/netlist/tc_slice.v $(HANDOFF_SLICE)/netlist/tc_slice.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/spef/tc_slice_$(corner).spef) \
  $(patsubst constraints/%,$(HANDOFF_SLICE)/sdc/%,$(HANDOFF_SLICE_SDC)) \
  $(HANDOFF_SLICE)/spares/spares.txt

$(HANDOFF_SLICE)/gds/tc_slice.gds: $(SLICE)/tc_slice.gds
	$(copy_view)

$(HANDOFF_SLICE)/lef/tc_slice.lef: $(SLICE_VIEWS)/tc_slice.lef
	$(copy_view)

$(HANDOFF_SLICE)/lib/%.lib: $(SLICE_VIEWS)/%.lib
	$(copy_view)

$(eval $(call digest_rule,handoff-netlist,flow/handoff/netlist.tcl))
$(HANDOFF_SLICE)/netlist/tc_slice.v $(HANDOFF_SLICE)/netlist/tc_slice.pg.v &: $(SLICE)/9_final.def $(call digest,handoff-netlist)
	$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_RUN)/tc_slice,netlist,HANDOFF_DB=$(SLICE)/9_final.odb)
	mkdir -p $(HANDOFF_SLICE)/netlist
	mv $(HANDOFF_RUN)/tc_slice/tc_slice.v $(HANDOFF_RUN)/tc_slice/tc_slice.pg.v $(HANDOFF_SLICE)/netlist

$(HANDOFF_SLICE)/spef/tc_slice_%.spef: $(SIGNOFF_OUT)/tc_slice/parasitics/%.spef
	$(copy_view)

$(HANDOFF_SLICE)/sdc/%: constraints/%
	$(copy_view)

# top
HANDOFF_TOP := $(HANDOFF)/tc_top
HANDOFF_CLOCK_FILES := clock_run.tcl libraries.tcl clock.tcl clock_balance.tcl extraction.tcl spares.tcl clock_leaves.tcl 5_place.def \
  $(notdir $(SRAM_LEF) $(SRAM_LIB)) clock_taps.txt
HANDOFF_TOP_FILES := $(HANDOFF_TOP)/gds/tc_top.gds $(HANDOFF_TOP)/lef/tc_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/lib/tc_top_$(corner).lib) \
  $(HANDOFF_TOP)/netlist/tc_top.v $(HANDOFF_TOP)/netlist/tc_top.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/spef/tc_top_$(corner).spef) \
  $(patsubst constraints/%,$(HANDOFF_TOP)/sdc/%,$(HANDOFF_TOP_SDC)) \
  $(addprefix $(HANDOFF_TOP)/clock/,$(HANDOFF_CLOCK_FILES)) \
  $(HANDOFF_TOP)/spares/spares.txt

$(HANDOFF_TOP)/gds/tc_top.gds: $(RELEASE_TOP)/tc_top.gds
	$(copy_view)

$(HANDOFF_TOP)/netlist/tc_top.v $(HANDOFF_TOP)/netlist/tc_top.pg.v $(HANDOFF_TOP)/lef/tc_top.lef &: $(RELEASE_TOP)/9_final.def $(call digest,handoff-netlist)
	$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_RUN)/tc_top,netlist,HANDOFF_DB=$(RELEASE_TOP)/9_final.odb HANDOFF_ABSTRACT=1)
	mkdir -p $(HANDOFF_TOP)/netlist $(HANDOFF_TOP)/lef
	mv $(HANDOFF_RUN)/tc_top/tc_top.v $(HANDOFF_RUN)/tc_top/tc_top.pg.v $(HANDOFF_TOP)/netlist
	mv $(HANDOFF_RUN)/tc_top/tc_top.lef $(HANDOFF_TOP)/lef

# the top's timing model, one corner a session, on that corner's sign-off
# parasitics and slice view
$(eval $(call digest_rule,handoff-model,flow/handoff/timing_model.tcl $(call sourced_sdc,constraints/tc_top.views.sdc)))
HANDOFF_MODEL_ENV := HANDOFF_DB=$(RELEASE_TOP)/9_final.odb HANDOFF_SDC=constraints/tc_top.views.sdc SLICE_VIEWS=$(SLICE_VIEWS)
$(HANDOFF_TOP)/lib/tc_top_%.lib: $(RELEASE_TOP)/9_final.def $(RELEASE_TOP_SIGNOFF)/parasitics/%.spef $(SLICE_VIEWS)/tc_slice_%.lib $(SRAM_LIBS) $(call digest,handoff-model)
	$(call layout,flow/handoff/timing_model.tcl,$(HANDOFF_RUN)/tc_top,model_$*,$(HANDOFF_MODEL_ENV) SRAM_LIB=$(call sram_lib,$*) HANDOFF_CORNER=$* HANDOFF_SPEF=$(RELEASE_TOP_SIGNOFF)/parasitics/$*.spef)
	mkdir -p $(@D)
	mv $(HANDOFF_RUN)/tc_top/tc_top_$*.lib $@

$(HANDOFF_TOP)/spef/tc_top_%.spef: $(RELEASE_TOP_SIGNOFF)/parasitics/%.spef
	$(copy_view)

$(HANDOFF_TOP)/sdc/%: constraints/%
	$(copy_view)

# the clock view runs on its own from the placed top, the views of the
# hand-off and the PDK
$(HANDOFF_TOP)/clock/%.tcl: flow/top/%.tcl
	$(copy_view)

$(HANDOFF_TOP)/clock/extraction.tcl: flow/common/extraction.tcl
	$(copy_view)

$(HANDOFF_TOP)/clock/spares.tcl: flow/common/spares.tcl
	$(copy_view)

$(HANDOFF_TOP)/clock/clock_leaves.tcl: flow/common/clock_leaves.tcl
	$(copy_view)

$(HANDOFF_TOP)/clock/clock_run.tcl: flow/handoff/clock_run.tcl
	$(copy_view)

$(HANDOFF_TOP)/clock/5_place.def: $(TOP)/5_place.def
	$(copy_view)

$(HANDOFF_TOP)/clock/$(notdir $(SRAM_LEF)): $(SRAM_LEF)
	$(copy_view)

$(HANDOFF_TOP)/clock/$(notdir $(SRAM_LIB)): $(SRAM_LIB)
	$(copy_view)

# spare cells with their places, written by each level's placement step
$(SLICE)/reports/spares.txt: $(SLICE)/5_place.def ;
$(TOP)/reports/spares.txt: $(TOP)/5_place.def ;

$(HANDOFF_SLICE)/spares/spares.txt: $(SLICE)/reports/spares.txt
	$(copy_view)

$(HANDOFF_TOP)/spares/spares.txt: $(RELEASE_TOP)/reports/spares.txt
	$(copy_view)

# written by the final step from the routed tree
$(TOP)/reports/clock_taps.txt: $(TOP)/9_final.def ;

$(HANDOFF_TOP)/clock/clock_taps.txt: $(TOP)/reports/clock_taps.txt
	$(copy_view)

# manifest, which fails on an empty view
HANDOFF_FILES := $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)
.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$^); do \
	  test -s $$file || { echo "handoff: $$file is empty" >&2; exit 1; }; \
	  printf '%-44s %11s  %s\n' $$file $$(stat -c %s $$file) $$(md5sum $$file | cut -d' ' -f1); \
	done > manifest.new
	mv $(HANDOFF)/manifest.new $@
	cat $@

# The clock view runs once from a copy of the hand-off, in a folder that
# holds nothing else, and its taps are compared with the routed tree's and
# with the tree step's database, reported again with the same estimates.
HANDOFF_CLOCK_CHECK ?= $(BUILD)/handoff_clock_check
.PHONY: handoff-clock-check
handoff-clock-check: $(HANDOFF)/manifest.txt $(TOP)/6_cts.odb
	rm -rf $(HANDOFF_CLOCK_CHECK)
	mkdir -p $(HANDOFF_CLOCK_CHECK)/handoff
	cp -r $(HANDOFF)/tc_slice $(HANDOFF)/tc_top $(HANDOFF)/manifest.txt $(HANDOFF_CLOCK_CHECK)/handoff
	$(call layout_in,$(HANDOFF_CLOCK_CHECK)/run,../handoff/tc_top/clock/clock_run.tcl,clock_run,THREADS=$(THREADS))
	$(call layout,flow/handoff/clock_report.tcl,$(HANDOFF_CLOCK_CHECK)/tree_step,clock_report,$(TOP_ENV) CLOCK_DB=$(TOP)/6_cts.odb)
	python3 scripts/clock_view_check.py --handoff-taps $(HANDOFF_CLOCK_CHECK)/handoff/tc_top/clock/clock_taps.txt \
	  --flow-taps $(HANDOFF_CLOCK_CHECK)/tree_step/reports/clock_taps.txt --run-taps $(HANDOFF_CLOCK_CHECK)/run/reports/clock_taps.txt \
	  --flow-log $(TOP)/cts.log --run-log $(HANDOFF_CLOCK_CHECK)/run/clock_run.log --report $(HANDOFF_CLOCK_CHECK)/clock_check.rpt

# The top's models against flat timing of the routed design at the slow and
# fast corners. 50 ps is the hold uncertainty, the smallest margin that the
# chip keeps on a check, so a model that is further off can hide a miss.
MODEL_CHECK := $(BUILD)/model_check
MODEL_CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95
MODEL_CHECK_BOUND_PS := 50
model_check_models = $(foreach corner,$(MODEL_CHECK_CORNERS),$(HANDOFF_TOP)/lib/tc_top_$(corner).lib)
model_check_figures = $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK)/design_$(corner).txt)
.PHONY: model-check model-check-bad

$(MODEL_CHECK)/design_%.txt: TOP_SIGNOFF_RUN = $(RELEASE_TOP_SIGNOFF)
$(MODEL_CHECK)/design_%.txt: $(RELEASE_TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF_RUN)/layout/final.v \
  $(RELEASE_TOP_SIGNOFF)/parasitics/%.spef $(SLICE_SIGNOFF_RUN)/parasitics/%.spef $(SRAM_LIBS) $(SRAM_LEF) \
  scripts/model_check.tcl scripts/flat_design.tcl $(call sourced_sdc,constraints/tc_top.views.sdc)
	$(call timing_script,scripts/model_check.tcl,$(MODEL_CHECK)/design_$*.log,$(call flat_environment,$*,views) MODEL_FIGURES=$@.new)
	mv $@.new $@

model-check: $(model_check_models) $(model_check_figures)
	python3 scripts/model_check.py $(foreach corner,$(MODEL_CHECK_CORNERS),--corner $(corner) $(HANDOFF_TOP)/lib/tc_top_$(corner).lib $(MODEL_CHECK)/design_$(corner).txt) \
	  --bound-ps $(MODEL_CHECK_BOUND_PS) --report $(MODEL_CHECK)/model_check.rpt

# the check must fail on a slow-corner model whose hwrite setup is 0.2 ns short
model-check-bad: $(model_check_models) $(model_check_figures)
	mkdir -p $(MODEL_CHECK)/bad
	awk 'index($$0, "pin(\"") { pin = index($$0, "pin(\"hwrite\")") > 0 } \
	  /timing_type/ { setup = pin && /setup_rising/ } \
	  pin && setup && /values\("/ { match($$0, /values\("[-0-9.e]+/); value = substr($$0, RSTART + 8, RLENGTH - 8); \
	    $$0 = substr($$0, 1, RSTART + 7) (value - 0.2) substr($$0, RSTART + RLENGTH); edited++ } \
	  { print } END { if (edited != 2) exit 1 }' \
	  $(HANDOFF_TOP)/lib/tc_top_ss_100C_1v60.lib > $(MODEL_CHECK)/bad/tc_top_ss_100C_1v60.lib
	! python3 scripts/model_check.py --corner ss_100C_1v60 $(MODEL_CHECK)/bad/tc_top_ss_100C_1v60.lib $(MODEL_CHECK)/design_ss_100C_1v60.txt \
	  --bound-ps $(MODEL_CHECK_BOUND_PS) --report $(MODEL_CHECK)/bad/model_check.rpt
	grep "^FAIL ss_100C_1v60 hwrite setup" $(MODEL_CHECK)/bad/model_check.rpt
