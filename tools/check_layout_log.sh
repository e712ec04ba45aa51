#!/usr/bin/env bash
set -euo pipefail
if grep -E "^\[WARNING STA-(0366|0367|0368|0369|0370|0371|0372)\]|not found\.$" "$1"; then
  echo "$1: a constraint matches nothing" >&2
  exit 1
fi
