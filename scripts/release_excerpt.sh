#!/bin/sh
# Writes the excerpt of a closing run: lines of the layout's sums, the
# sign-off verdicts, the SRAM views, the SRAM paths, flat timing, the clock
# targets, the hand-off SDC check with its failing runs, and the hand-off's
# new files. Every line is copied from the run's own logs and reports; only
# the kit's and the clone's folders are shortened.
#
#   scripts/release_excerpt.sh CLONE MAKE_LOG TITLE [RELEASE_LOG...] > runs/excerpts/NAME.txt
#
# Each RELEASE_LOG is the output of a 'signoff run --release' in the same
# clone; its verdict lines follow the closing run's.
#
# It fails if a section it copies is missing.
set -eu
clone=$1
log=$2
title=$3
shift 3
cd "$clone"
short() { sed -e "s|$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/|PDK/|g" -e "s|$clone/||g"; }
need() { # FILE PATTERN: print matching lines, fail on none
  grep -E "$2" "$1" | short | grep . || { echo "release_excerpt: no line /$2/ in $1" >&2; exit 1; }
}

echo "$title"
echo "Written by scripts/release_excerpt.sh from the run's logs and reports."
echo
echo "== MD5 sums of the layout"
md5sum build/tc_slice/9_final.def build/tc_top/9_final.def build/tc_slice/tc_slice.gds build/tc_top/tc_top.gds
echo
echo "== sign-off"
need "$log" '^(figures:|SIGNOFF )'
for release in "$@"; do
  echo "-- signoff run --release ($(basename "$release"))"
  need "$release" '^(figures:|SIGNOFF )'
done
echo
echo "== sign-off's timing sessions read the corner views (build/signoff/tc_top/timing/func/*/sta.tcl)"
for f in build/signoff/tc_top/timing/func/*/sta.tcl; do need "$f" '::so::libs'; done
echo
echo "== SRAM views (build/views/sram_views.log, without the measured lines)"
grep -v ' measured ' build/views/sram_views.log
echo
echo "== SRAM paths (build/flat/sram_*.log)"
for run in func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95; do
  need build/flat/sram_$run.log '^(setup|hold|min_pulse_width|min_period|PASS|FAIL) '
done
echo "-- make sram-paths-bad"
need build/flat/bad/sram_wide_pulse.log '^(min_pulse_width|FAIL) '
echo
echo "== flat timing, clock targets (build/flat/*.log)"
for run in func_ss_100C_1v60 shift_ss_100C_1v60 func_ff_n40C_1v95 shift_ff_n40C_1v95; do
  need build/flat/$run.log '^((setup|hold) +overall|PASS|FAIL) '
done
need build/flat/clock_targets.log '^(insertion|skew|tap spread|hold buffers in|PASS|FAIL) '
echo
echo "== hand-off SDC check (build/handoff_sdc_check/check.rpt and the failing runs)"
cat build/handoff_sdc_check/check.rpt
echo "-- a file that sources the installation"
need build/handoff_sdc_check/alone/bad/sources.log '^FAIL '
echo "-- the slow corner's file timed at ff"
cat build/handoff_sdc_check/alone/bad/other_corner.rpt
echo "-- the SRAM derate on the library cell, with the renamed view"
need build/handoff_sdc_check/alone/bad/library_cell_derate.log 'STA-0353'
cat build/handoff_sdc_check/alone/bad/library_cell_derate.rpt
echo
echo "== hand-off (build/handoff/manifest.txt, the SDC and SRAM views)"
need build/handoff/manifest.txt '/(sdc|sram)/'
need "$log" '^PASS (clock view|the models)'
echo
tail -1 "$log"
