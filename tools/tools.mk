GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 4

# synthesis: top, output folder, SDC, resets, sources, black boxes, macro
# Liberty and macro LEF
define synthesize
mkdir -p $(2)
SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RESETS='$(4)' \
SYNTH_FILES='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_MACRO_LIBS='$(7)' \
SYNTH_MACRO_LEFS='$(8)' THREADS=$(THREADS) \
$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -h "FLOW-040" $(2)/synth.log
endef

# layout step: script, results folder, log name, further environment
define layout
mkdir -p $(2)/reports
RESULTS_DIR='$(2)' REPORTS_DIR='$(2)/reports' $(4) \
$(LAYPNR) -threads $(THREADS) -exit $(1) > $(2)/$(3).log 2>&1 || { tail -20 $(2)/$(3).log; exit 1; }
tools/check_layout_log.sh $(2)/$(3).log
endef

# layout step run inside a folder of its own, so that the script finds no
# file of the checkout: folder, script, log name, further environment, and
# a command that the step runs under
define layout_in
mkdir -p $(1)/reports
cd $(abspath $(1)) && RESULTS_DIR=. REPORTS_DIR=reports $(4) \
$(5) $(LAYPNR) -threads $(THREADS) -exit $(2) > $(3).log 2>&1 || { tail -20 $(abspath $(1))/$(3).log; exit 1; }
tools/check_layout_log.sh $(1)/$(3).log
endef

# equivalence of a placed database with the RTL: work folder, top,
# database, synthesis stages, sources
define equivalence
LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) THREADS=$(THREADS) \
tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
tail -1 $(1).log
endef

# simulation of the RTL in four states: file list, top, seed, plusargs, log
define simulate
$(POPPY) sim -f $(1) -DFUNCTIONAL -DUNIT_DELAY=#1 +incdir+tb --top $(2) --seed $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
! grep -E '(BENCH|FOUR-STATE) FAIL' $(5)
grep -E '^(BENCH|FOUR-STATE) PASS$$' $(5)
endef

# a bench run in the simulator that must fail on a given check: file list,
# top, seed, plusargs, log, text of the ERROR line. Only BENCH FAIL counts
# as failing, so a crash or a compile error fails the target instead.
define simulate_failing
$(POPPY) sim -f $(1) -DFUNCTIONAL -DUNIT_DELAY=#1 +incdir+tb --top $(2) --seed $(3) $(4) > $(5) 2>&1 || true
grep -q '^BENCH FAIL$$' $(5) || { tail -20 $(5); echo "$(5): the run did not fail"; exit 1; }
grep '^ERROR' $(5) | grep -m 1 -F '$(6)' || { grep '^ERROR' $(5); echo "$(5): no ERROR line holds '$(6)'"; exit 1; }
endef

# scan flush of a stitched netlist in the simulator: work folder, further
# arguments of scripts/scan_flush.py
define scan_flush
mkdir -p $(1) && python3 scripts/scan_flush.py --work $(1) --simulator '$(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY=#1 --top scan_flush_tb -f' $(2) > $(1)/flush.log 2>&1; status=$$?; cat $(1)/flush.log; exit $$status
endef

# a timing script of the project in the layout tool: script, log, environment
define timing_script
mkdir -p $(dir $(2))
$(3) $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { grep -E '^(FAIL|INCOMPLETE)' $(2); exit 1; }
grep -E '^PASS' $(2)
endef
