#!/usr/bin/env bash
# Usage: tests/check_floorplan_bad.sh [DEF]
# Breaks a copy of a stitched, placed DEF in seven ways, and the chain lengths of the released layout in
# one, and expects check_floorplan.tcl to fail on each.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
source_def="$(realpath "${1:-$build/6_1_spares.def}")"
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
  "history_flipped|macro_orient.u_carrier1.u_history.u_macro|/- u_carrier1\.u_history\.u_macro /s/) N ;/) FN ;/"
  "outline_grown|outline_die|s/^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* ) ;/DIEAREA ( 0 0 ) ( 211680 105840 ) ;/"
  "pin_west|pin_side.frm_valid0|/^    - frm_valid0 + NET/,/\(PLACED\|FIXED\)/s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 42 /"
  "search_lifted|search_south_row.u_search.u_buffer1.u_macro|/- u_search\.u_buffer1\.u_macro /s/( \([0-9]*\) [0-9]* )/( \1 20576 )/"
  "spares_at_adc|spare_keepout.adc|/^    - spare_00_/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 5000 85000 )/"
  "spares_gathered|spare_distance|/^    - spare_/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 200000 100000 )/"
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

# a released chain one flop longer than the layout's
reference="$work/chain_lengths.txt"
awk '$1 == "5" { $2 = $2 + 1 } { print }' "$root/ref/release_1.3/scan_chain_lengths.txt" > "$reference"
status=0
(cd "$root" && CHECK_DEF="$source_def" SCAN_REFERENCE_LENGTHS="$reference" $runner scripts/check_floorplan.tcl) \
  > "$work/chain_lengths.log" 2>&1 || status=$?
line="$(grep -F "CHECK scan_chain_lengths " "$work/chain_lengths.log" || true)"
if [ "$status" -ne 0 ] && [[ "$line" == *" FAIL" ]]; then
  echo "caught chain_lengths: $line"
else
  echo "missed chain_lengths: exit $status, ${line:-no line for scan_chain_lengths}" >&2
  missed=$((missed + 1))
fi

if [ "$missed" -ne 0 ]; then
  echo "check_floorplan_bad: $missed of $((${#cases[@]} + 1)) broken copies passed" >&2
  exit 1
fi
echo "check_floorplan_bad: all $((${#cases[@]} + 1)) broken copies failed"
