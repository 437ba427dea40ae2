#!/usr/bin/env bash
# Usage: tests/congestion_map_bad.sh GUIDES GRID
# The congestion map must fail, with its CHECK line and without a picture or report, on a missing,
# empty or cut guide file, on guides off the gcell grid, with a bad number or on an unknown layer,
# and on a grid without a gcell axis, the tracks of a layer, the pin side of an SRAM or with an
# adjustment out of range. The first guides of the same files must give a map.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
guides="$1"
grid="$2"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# the first 2000 nets, for speed
awk '$0 == ")" {nets++} {print} nets == 2000 {exit}' "$guides" > "$work/small.guide"

first_rectangle() {
  awk -v edit="$1" 'NF == 5 && !done {
      if (edit == "shift") $1 = $1 + 1
      if (edit == "number") $4 = "1O0"
      if (edit == "layer") $5 = "M10"
      done = 1
    } {print}' "$work/small.guide"
}
: > "$work/empty.guide"
head -n -1 "$work/small.guide" > "$work/cut.guide"
first_rectangle shift > "$work/off_grid.guide"
first_rectangle number > "$work/bad_number.guide"
first_rectangle layer > "$work/unknown_layer.guide"
grep -v '^gcells y ' "$grid" > "$work/no_gcells.txt"
grep -v '^tracks M4 ' "$grid" > "$work/no_tracks.txt"
awk '/^sram_pins / && !done {done = 1; next} {print}' "$grid" > "$work/no_pin_side.txt"
awk '/^layer / && !done {$7 = 1.5; done = 1} {print}' "$grid" > "$work/bad_adjustment.txt"

passed=0
failed=0
run() {
  rm -f "$work/map.png" "$work/map.txt"
  python3 "$root/scripts/congestion_map.py" "$1" "$2" "$work/map.png" "$work/map.txt" > "$work/run.log" 2>&1
}

for case in "missing.guide $grid" "empty.guide $grid" "cut.guide $grid" "off_grid.guide $grid" \
    "bad_number.guide $grid" "unknown_layer.guide $grid" "small.guide missing.txt" "small.guide no_gcells.txt" \
    "small.guide no_tracks.txt" "small.guide no_pin_side.txt" "small.guide bad_adjustment.txt"; do
  read -r guide_name grid_name <<< "$case"
  guide_file="$work/$guide_name"
  grid_file="$grid_name"
  [ "$grid_name" = "$grid" ] || grid_file="$work/$grid_name"
  run "$guide_file" "$grid_file"
  status=$?
  line="$(grep -E '^CHECK congestion_map FAIL: ' "$work/run.log" || true)"
  if [ $status -ne 0 ] && [ -n "$line" ] && [ ! -e "$work/map.png" ] && [ ! -e "$work/map.txt" ]; then
    echo "caught: $guide_name with $(basename "$grid_name"): $line"
    passed=$((passed + 1))
  else
    echo "missed: $guide_name with $(basename "$grid_name") gave exit $status" >&2
    cat "$work/run.log" >&2
    failed=$((failed + 1))
  fi
done

run "$work/small.guide" "$grid"
status=$?
if [ $status -eq 0 ] && [ -s "$work/map.png" ] && [ "$(grep -c '^u_' "$work/map.txt")" -eq "$(grep -c '^sram_pins ' "$grid")" ]; then
  echo "map: the first 2000 nets give a picture and a band for every SRAM pin edge"
  passed=$((passed + 1))
else
  echo "missed: the first 2000 nets gave exit $status" >&2
  cat "$work/run.log" >&2
  failed=$((failed + 1))
fi

echo "congestion_map_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
