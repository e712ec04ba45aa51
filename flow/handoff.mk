HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUN := $(HANDOFF)/run
HANDOFF_CORNERS := $(SLICE_CORNERS)

# sign-off constraints of each mode, and the files that they source beside them
mode_sdc = $(shell sed -n 's/^sdc = \[\(.*\)\]$$/\1/p' signoff/$(1).toml | tr -d '",')
sourced_sdc = $(foreach file,$(1),$(file) $(call sourced_sdc,$(addprefix $(dir $(file)),$(shell sed -n 's/^source \[file join \[file dirname \[info script\]\] \([^]]*\)\]$$/\1/p' $(file)))))
HANDOFF_SLICE_SDC := $(sort $(call sourced_sdc,$(call mode_sdc,tc_slice)))
HANDOFF_TOP_SDC := $(sort $(call sourced_sdc,$(call mode_sdc,tc_top)))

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
  $(patsubst constraints/%,$(HANDOFF_SLICE)/sdc/%,$(HANDOFF_SLICE_SDC))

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
HANDOFF_TOP_FILES := $(HANDOFF_TOP)/gds/tc_top.gds $(HANDOFF_TOP)/lef/tc_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/lib/tc_top_$(corner).lib) \
  $(HANDOFF_TOP)/netlist/tc_top.v $(HANDOFF_TOP)/netlist/tc_top.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/spef/tc_top_$(corner).spef) \
  $(patsubst constraints/%,$(HANDOFF_TOP)/sdc/%,$(HANDOFF_TOP_SDC)) \
  $(HANDOFF_TOP)/clock/clock.tcl $(HANDOFF_TOP)/clock/clock_balance.tcl $(HANDOFF_TOP)/clock/clock_taps.txt

$(HANDOFF_TOP)/gds/tc_top.gds: $(TOP)/tc_top.gds
	$(copy_view)

$(HANDOFF_TOP)/netlist/tc_top.v $(HANDOFF_TOP)/netlist/tc_top.pg.v $(HANDOFF_TOP)/lef/tc_top.lef &: $(TOP)/9_final.def $(call digest,handoff-netlist)
	$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_RUN)/tc_top,netlist,HANDOFF_DB=$(TOP)/9_final.odb HANDOFF_ABSTRACT=1)
	mkdir -p $(HANDOFF_TOP)/netlist $(HANDOFF_TOP)/lef
	mv $(HANDOFF_RUN)/tc_top/tc_top.v $(HANDOFF_RUN)/tc_top/tc_top.pg.v $(HANDOFF_TOP)/netlist
	mv $(HANDOFF_RUN)/tc_top/tc_top.lef $(HANDOFF_TOP)/lef

# the top's timing model, one corner a session, on that corner's sign-off
# parasitics and slice view
$(eval $(call digest_rule,handoff-model,flow/handoff/timing_model.tcl $(HANDOFF_TOP_SDC)))
HANDOFF_MODEL_ENV := HANDOFF_DB=$(TOP)/9_final.odb HANDOFF_SDC=constraints/tc_top.func.sdc SLICE_VIEWS=$(SLICE_VIEWS) SRAM_LIB=$(SRAM_LIB)
$(HANDOFF_TOP)/lib/tc_top_%.lib: $(TOP)/9_final.def $(SIGNOFF_OUT)/tc_top/parasitics/%.spef $(SLICE_VIEWS)/tc_slice_%.lib $(SRAM_LIB) $(call digest,handoff-model)
	$(call layout,flow/handoff/timing_model.tcl,$(HANDOFF_RUN)/tc_top,model_$*,$(HANDOFF_MODEL_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$(SIGNOFF_OUT)/tc_top/parasitics/$*.spef)
	mkdir -p $(@D)
	mv $(HANDOFF_RUN)/tc_top/tc_top_$*.lib $@

$(HANDOFF_TOP)/spef/tc_top_%.spef: $(SIGNOFF_OUT)/tc_top/parasitics/%.spef
	$(copy_view)

$(HANDOFF_TOP)/sdc/%: constraints/%
	$(copy_view)

$(HANDOFF_TOP)/clock/%.tcl: flow/top/%.tcl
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
