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

# Plain constraints of the hand-off, one file a level, mode and corner: the
# modes func and shift that sign-off times, the views SDC that the timing
# views are written from and, at the top, the layout's SDC that the clock
# view runs with. Each is written by sign-off's own timer in a session with
# one corner on the sign-off database and parasitics, with the source
# constraints loaded as sign-off loads them, and sources nothing.
SIGN_OFF_TIMER ?= openroad -no_splash -no_init -threads 1 -exit
HANDOFF_SDC_CORNERS := $(SLICE_CORNERS)
HANDOFF_SDC_MODES_tc_slice := func shift views
HANDOFF_SDC_MODES_tc_top := func shift views flow
handoff_sdc_files = $(foreach mode,$(HANDOFF_SDC_MODES_$(1)),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/$(1)/sdc/$(1).$(mode).$(corner).sdc))
dot_word = $(word $(2),$(subst ., ,$(1)))
kit_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
level_libs_tc_slice = $(call kit_lib,$(1))
level_libs_tc_top = $(call kit_lib,$(1)) $(call sram_lib,$(1)) $(SLICE_VIEWS)/tc_slice_$(1).lib
# level, sign-off run of the level; the stem is MODE.CORNER
define write_handoff_sdc
mkdir -p $(@D) $(HANDOFF_RUN)/sdc
SDC_LEVEL=$(1) SDC_MODE=$(call dot_word,$*,1) SDC_CORNER=$(call dot_word,$*,2) SDC_SOURCES=constraints/$(1).$(call dot_word,$*,1).sdc \
  SDC_DB=$(2)/layout/final.odb SDC_SPEF=$(2)/parasitics/$(call dot_word,$*,2).spef \
  SDC_LIBS="$(call level_libs_$(1),$(call dot_word,$*,2))" SDC_ROOT=$(CURDIR) SDC_OUT=$@ \
  $(SIGN_OFF_TIMER) flow/handoff/write_sdc.tcl > $(HANDOFF_RUN)/sdc/$(1).$*.log 2>&1 || { tail -5 $(HANDOFF_RUN)/sdc/$(1).$*.log; exit 1; }
tail -1 $(HANDOFF_RUN)/sdc/$(1).$*.log
endef

$(SIGNOFF_OUT)/%/layout/final.odb:
	@echo "handoff: $@ is missing, so sign-off must run first" >&2
	@exit 1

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
  $(call handoff_sdc_files,tc_slice) \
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

$(HANDOFF_SLICE)/sdc/tc_slice.%.sdc: $(SIGNOFF_OUT)/tc_slice/layout/final.odb $(foreach corner,$(HANDOFF_SDC_CORNERS),$(SIGNOFF_OUT)/tc_slice/parasitics/$(corner).spef) \
  flow/handoff/write_sdc.tcl $(HANDOFF_SLICE_SDC)
	$(call write_handoff_sdc,tc_slice,$(SIGNOFF_OUT)/tc_slice)


# top
HANDOFF_TOP := $(HANDOFF)/tc_top
HANDOFF_CLOCK_FILES := clock_run.tcl libraries.tcl clock.tcl clock_balance.tcl extraction.tcl spares.tcl clock_leaves.tcl 5_place.def \
  $(notdir $(SRAM_LEF) $(SRAM_LIB)) clock_taps.txt
HANDOFF_TOP_FILES := $(HANDOFF_TOP)/gds/tc_top.gds $(HANDOFF_TOP)/lef/tc_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/lib/tc_top_$(corner).lib) \
  $(HANDOFF_TOP)/netlist/tc_top.v $(HANDOFF_TOP)/netlist/tc_top.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/spef/tc_top_$(corner).spef) \
  $(call handoff_sdc_files,tc_top) \
  $(addprefix $(HANDOFF_TOP)/sram/,$(notdir $(SRAM_LIBS) $(SRAM_LEF))) \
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

$(HANDOFF_TOP)/sdc/tc_top.%.sdc: $(RELEASE_TOP_SIGNOFF)/layout/final.odb $(foreach corner,$(HANDOFF_SDC_CORNERS),$(RELEASE_TOP_SIGNOFF)/parasitics/$(corner).spef) \
  $(SRAM_LIBS) $(foreach corner,$(HANDOFF_SDC_CORNERS),$(SLICE_VIEWS)/tc_slice_$(corner).lib) flow/handoff/write_sdc.tcl $(HANDOFF_TOP_SDC)
	$(call write_handoff_sdc,tc_top,$(RELEASE_TOP_SIGNOFF))

$(HANDOFF_TOP)/sram/%: $(VIEWS)/%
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
# holds nothing else, with the sign-off installation hidden, and its taps
# are compared with the routed tree's and
# with the tree step's database, reported again with the same estimates.
HANDOFF_CLOCK_CHECK ?= $(BUILD)/handoff_clock_check
.PHONY: handoff-clock-check
handoff-clock-check: $(HANDOFF)/manifest.txt $(TOP)/6_cts.odb
	rm -rf $(HANDOFF_CLOCK_CHECK)
	mkdir -p $(HANDOFF_CLOCK_CHECK)/handoff
	cp -r $(HANDOFF)/tc_slice $(HANDOFF)/tc_top $(HANDOFF)/manifest.txt $(HANDOFF_CLOCK_CHECK)/handoff
	$(call layout_in,$(HANDOFF_CLOCK_CHECK)/run,../handoff/tc_top/clock/clock_run.tcl,clock_run,THREADS=$(THREADS),$(SIGNOFF_HIDDEN))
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

# The hand-off's plain constraints against the source ones. At each corner
# in both modes, each routed level is timed twice by sign-off's timer: once
# in a folder that holds nothing but a copy of the hand-off and the check's
# script, with the PDK and the platform, the sign-off installation hidden
# from the session, using the delivered file; and once with the source
# constraints loaded as sign-off loads them, on the sign-off database. The
# worst setup and hold of each port group and of the SRAMs' paths must
# agree within 1 ps, and the numbers of timed, excepted and unconstrained
# endpoints must be equal.
HANDOFF_SDC_CHECK ?= $(BUILD)/handoff_sdc_check
HANDOFF_SDC_BOUND_PS := 1
HANDOFF_SDC_RUNS := $(foreach level,tc_slice tc_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_SDC_ALONE := $(HANDOFF_SDC_CHECK)/alone
alone_libs_tc_slice = $(call kit_lib,$(1))
alone_libs_tc_top = $(call kit_lib,$(1)) handoff/tc_top/sram/$(notdir $(call sram_lib,$(1))) handoff/tc_slice/lib/tc_slice_$(1).lib
alone_lefs_tc_slice = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
alone_lefs_tc_top = $(alone_lefs_tc_slice) handoff/tc_top/sram/$(notdir $(SRAM_LEF)) handoff/tc_slice/lef/tc_slice.lef
# hides the sign-off installation from the command that follows it
SIGNOFF_HIDDEN := unshare -m sh -c 'mount -t tmpfs hidden /opt/signoff && test ! -e /opt/signoff/sdc.tcl && exec "$$@"' hidden
# the delivered file's leg, inside the hand-off's folder: level, mode,
# corner, SDC, figures, log, and libraries in place of the hand-off's
define alone_leg
( cd $(HANDOFF_SDC_ALONE) && $(SIGNOFF_HIDDEN) env CHECK_LEG=delivered CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CHECK_FIGURES=$(5) \
  CHECK_NETLIST=handoff/$(1)/netlist/$(1).v CHECK_SPEF=handoff/$(1)/spef/$(1)_$(3).spef \
  CHECK_LIBS="$(if $(7),$(7),$(call alone_libs_$(1),$(3)))" CHECK_LEFS="$(alone_lefs_$(1))" \
  $(SIGN_OFF_TIMER) handoff_sdc_check.tcl > $(6) 2>&1 )
endef
.PHONY: handoff-sdc-check handoff-sdc-check-bad handoff-sdc-alone
handoff-sdc-alone: $(HANDOFF)/manifest.txt scripts/handoff_sdc_check.tcl
	rm -rf $(HANDOFF_SDC_CHECK)
	mkdir -p $(HANDOFF_SDC_ALONE)/handoff $(HANDOFF_SDC_ALONE)/runs $(HANDOFF_SDC_CHECK)/source
	cp -r $(HANDOFF)/tc_slice $(HANDOFF)/tc_top $(HANDOFF)/manifest.txt $(HANDOFF_SDC_ALONE)/handoff
	cp scripts/handoff_sdc_check.tcl $(HANDOFF_SDC_ALONE)
	@if grep -lE '^[[:space:]]*source[[:space:]]' $(HANDOFF_SDC_ALONE)/handoff/*/sdc/*.sdc; then echo "handoff: a delivered SDC sources a file"; exit 1; fi

$(HANDOFF_SDC_ALONE)/runs/%.txt: handoff-sdc-alone
	$(call alone_leg,$(call dot_word,$*,1),$(call dot_word,$*,2),$(call dot_word,$*,3),handoff/$(call dot_word,$*,1)/sdc/$*.sdc,runs/$*.txt,runs/$*.log) \
	  || { tail -3 $(HANDOFF_SDC_ALONE)/runs/$*.log; exit 1; }

$(HANDOFF_SDC_CHECK)/source/%.txt: handoff-sdc-alone
	CHECK_LEG=source CHECK_LEVEL=$(call dot_word,$*,1) CHECK_MODE=$(call dot_word,$*,2) CHECK_CORNER=$(call dot_word,$*,3) CHECK_FIGURES=$@ \
	  CHECK_DB=$(SIGNOFF_OUT)/$(call dot_word,$*,1)/layout/final.odb CHECK_SPEF=$(SIGNOFF_OUT)/$(call dot_word,$*,1)/parasitics/$(call dot_word,$*,3).spef \
	  CHECK_LIBS="$(call level_libs_$(call dot_word,$*,1),$(call dot_word,$*,3))" CHECK_ROOT=$(CURDIR) \
	  CHECK_SOURCES=constraints/$(call dot_word,$*,1).$(call dot_word,$*,2).sdc \
	  $(SIGN_OFF_TIMER) scripts/handoff_sdc_check.tcl > $(HANDOFF_SDC_CHECK)/source/$*.log 2>&1 \
	  || { tail -3 $(HANDOFF_SDC_CHECK)/source/$*.log; exit 1; }

# The SRAM's derate is set on the macro instances, so it holds with a view
# of the macro whose library has another name, as a characterized view
# would: the top at ss_100C_1v60 in mode func, timed with a copy of the
# slow view renamed, must agree with the source constraints too.
HANDOFF_SDC_RENAMED := renamed/$(notdir $(call sram_lib,ss_100C_1v60))
$(HANDOFF_SDC_ALONE)/renamed/tc_top.func.ss_100C_1v60.txt: handoff-sdc-alone
	mkdir -p $(@D)
	sed '1s/^library ([^)]*)/library (characterized_ss_100C_1v60)/' $(HANDOFF_SDC_ALONE)/handoff/tc_top/sram/$(notdir $(call sram_lib,ss_100C_1v60)) \
	  > $(HANDOFF_SDC_ALONE)/$(HANDOFF_SDC_RENAMED)
	grep -q '^library (characterized_ss_100C_1v60)' $(HANDOFF_SDC_ALONE)/$(HANDOFF_SDC_RENAMED)
	$(call alone_leg,tc_top,func,ss_100C_1v60,handoff/tc_top/sdc/tc_top.func.ss_100C_1v60.sdc,renamed/tc_top.func.ss_100C_1v60.txt,renamed/tc_top.func.ss_100C_1v60.log,\
	  $(call kit_lib,ss_100C_1v60) $(HANDOFF_SDC_RENAMED) handoff/tc_slice/lib/tc_slice_ss_100C_1v60.lib) \
	  || { tail -3 $(HANDOFF_SDC_ALONE)/renamed/tc_top.func.ss_100C_1v60.log; exit 1; }

handoff-sdc-check: $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF_SDC_ALONE)/runs/$(run).txt $(HANDOFF_SDC_CHECK)/source/$(run).txt) \
  $(HANDOFF_SDC_ALONE)/renamed/tc_top.func.ss_100C_1v60.txt
	python3 scripts/handoff_sdc_compare.py --bound-ps $(HANDOFF_SDC_BOUND_PS) --report $(HANDOFF_SDC_CHECK)/check.rpt \
	  $(foreach run,$(HANDOFF_SDC_RUNS),--run $(run) $(HANDOFF_SDC_ALONE)/runs/$(run).txt $(HANDOFF_SDC_CHECK)/source/$(run).txt) \
	  --run tc_top.func.ss_100C_1v60.renamed_sram_view $(HANDOFF_SDC_ALONE)/renamed/tc_top.func.ss_100C_1v60.txt $(HANDOFF_SDC_CHECK)/source/tc_top.func.ss_100C_1v60.txt

# The check must fail on a file that still sources the sign-off
# installation, on the slow corner's file timed at the fast corner, and on
# a file that sets the SRAM's derate on its library cell, as the timer
# writes it, timed with the renamed view, which the derate then misses.
handoff-sdc-check-bad: handoff-sdc-check
	mkdir -p $(HANDOFF_SDC_ALONE)/bad
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_SDC_ALONE)/handoff/tc_top/sdc/tc_top.func.ss_100C_1v60.sdc; } > $(HANDOFF_SDC_ALONE)/bad/sources.sdc
	! $(call alone_leg,tc_top,func,ss_100C_1v60,bad/sources.sdc,bad/sources.txt,bad/sources.log)
	grep -E 'FAIL delivered constraints bad/sources.sdc: .*couldn.t read file "/opt/signoff/sdc.tcl"' $(HANDOFF_SDC_ALONE)/bad/sources.log
	$(call alone_leg,tc_top,func,ff_n40C_1v95,handoff/tc_top/sdc/tc_top.func.ss_100C_1v60.sdc,bad/other_corner.txt,bad/other_corner.log)
	! python3 scripts/handoff_sdc_compare.py --bound-ps $(HANDOFF_SDC_BOUND_PS) --report $(HANDOFF_SDC_ALONE)/bad/other_corner.rpt \
	  --run tc_top.func.ff_n40C_1v95 $(HANDOFF_SDC_ALONE)/bad/other_corner.txt $(HANDOFF_SDC_CHECK)/source/tc_top.func.ff_n40C_1v95.txt
	grep '^FAIL tc_top.func.ff_n40C_1v95 ' $(HANDOFF_SDC_ALONE)/bad/other_corner.rpt
	sed 's|^\(set_timing_derate -cell_delay .*\)\[get_cells {u_stream[^]]*}\]$$|\1[get_lib_cells {$(basename $(notdir $(call sram_lib,ss_100C_1v60)))/$(SRAM)}]|' \
	  $(HANDOFF_SDC_ALONE)/handoff/tc_top/sdc/tc_top.func.ss_100C_1v60.sdc > $(HANDOFF_SDC_ALONE)/bad/library_cell_derate.sdc
	test $$(grep -c '^set_timing_derate -cell_delay .*get_lib_cells' $(HANDOFF_SDC_ALONE)/bad/library_cell_derate.sdc) -eq 2
	-$(call alone_leg,tc_top,func,ss_100C_1v60,bad/library_cell_derate.sdc,bad/library_cell_derate.txt,bad/library_cell_derate.log,\
	  $(call kit_lib,ss_100C_1v60) $(HANDOFF_SDC_RENAMED) handoff/tc_slice/lib/tc_slice_ss_100C_1v60.lib)
	! python3 scripts/handoff_sdc_compare.py --bound-ps $(HANDOFF_SDC_BOUND_PS) --report $(HANDOFF_SDC_ALONE)/bad/library_cell_derate.rpt \
	  --run tc_top.func.ss_100C_1v60 $(HANDOFF_SDC_ALONE)/bad/library_cell_derate.txt $(HANDOFF_SDC_CHECK)/source/tc_top.func.ss_100C_1v60.txt
	grep '^FAIL tc_top.func.ss_100C_1v60 sram_read_capture setup' $(HANDOFF_SDC_ALONE)/bad/library_cell_derate.rpt
