#!/usr/bin/env bash
# Usage: tests/check_floorplan_bad.sh [DEF]
# Breaks a copy of a stitched, placed DEF in four ways and expects check_floorplan.tcl to fail on each.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
source_def="$(realpath "${1:-$build/6_scan_stitch.def}")"
runner="${PNR:-openroad} ${PNR_FLAGS:--no_init -exit}"

if [ ! -f "$source_def" ]; then
  echo "check_floorplan_bad: no DEF at $source_def" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/check_floorplan_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT

# name, expected failing item, sed script on the DEF copy
cases=(
  "history_flipped|macro_orient.u_carrier1.u_history.u_macro|/- u_carrier1\.u_history\.u_macro /s/) FN ;/) N ;/"
  "pin_west|pin_side.frm_valid0|/^    - frm_valid0 + NET/,/PLACED/s/PLACED ( [0-9]* /PLACED ( 42 /"
  "search_lifted|search_south_row.u_search.u_buffer1.u_macro|/- u_search\.u_buffer1\.u_macro /s/( \([0-9]*\) [0-9]* )/( \1 20576 )/"
  'chains_crossed|scan_chain.3|s/^    - scan_out\[\([34]\)\] + NET/    - scan_out[swap\1] + NET/;s/( PIN scan_out\[\([34]\)\] )/( PIN scan_out[swap\1] )/;s/scan_out\[swap3\]/scan_out[4]/;s/scan_out\[swap4\]/scan_out[3]/'
)

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name item expression <<< "$entry"
  sed "$expression" "$source_def" > "$work/$name.def"
  if cmp -s "$source_def" "$work/$name.def"; then
    echo "check_floorplan_bad: $name changed nothing in the DEF" >&2
    missed=$((missed + 1))
    continue
  fi

  status=0
  (cd "$root" && CHECK_DEF="$work/$name.def" $runner scripts/check_floorplan.tcl) > "$work/$name.log" 2>&1 || status=$?
  line="$(grep -F "CHECK $item " "$work/$name.log" || true)"
  if [ "$status" -ne 0 ] && [[ "$line" == *" FAIL" ]]; then
    echo "caught $name: $line"
  else
    echo "missed $name: exit $status, ${line:-no line for $item}" >&2
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "check_floorplan_bad: $missed of ${#cases[@]} broken copies passed" >&2
  exit 1
fi
echo "check_floorplan_bad: all ${#cases[@]} broken copies failed"
