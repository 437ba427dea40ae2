#!/usr/bin/env bash
# Usage: tests/pins_bad.sh FINAL.def PLACEMENT.tcl
# The pin check must fail when one pin of the placement is moved by one track.
set -euo pipefail

def="$1"
placement="$2"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

sed '0,/^place_pin /s/-location {\([0-9.]*\) \([0-9.]*\)}/-location {\1 9\2}/' "$placement" > "$work/moved.tcl"
if cmp -s "$placement" "$work/moved.tcl"; then
  echo "CHECK pins_bad no_pin_moved FAIL"
  exit 1
fi
if python3 scripts/compare_pins.py placement "$work/moved.tcl" "$def"; then
  echo "CHECK pins_bad moved_pin_passed FAIL"
  exit 1
fi
echo "CHECK pins_bad moved_pin_caught PASS"
