#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-4}

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

bad_floorplan_fails() {
  mkdir -p build
  ! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
      --floorplan-def tests/cases/floorplan_bad.def --settings flow/slice/settings.tcl > build/floorplan_bad.log
}

step "SRAM views with one corner's cell Liberty missing" make sram-views-bad
step "slice synthesis" make synth-slice
step "slice floorplan" make floorplan-slice
step "slice placement" make place-slice
step "slice equivalence" make equivalence-slice
step "slice early sign-off" make early-slice
step "slice floorplan check" make check-floorplan-slice
step "floorplan check on a bad floorplan" bad_floorplan_fails
step "placement density on a cut core" make check-density-bad
step "floorplan check on a spare flop with its scan enable cut" make check-spares-bad
step "slice scan flush" make scan-flush-slice
step "scan flush on a cut chain" make scan-flush-bad
step "top placement" make place-top SLICE_VIEW_STAGE=5_place
step "top floorplan check" make check-floorplan-top SLICE_VIEW_STAGE=5_place
step "top floorplan check on a mirrored SRAM" make check-floorplan-top-bad SLICE_VIEW_STAGE=5_place

echo "flow: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
