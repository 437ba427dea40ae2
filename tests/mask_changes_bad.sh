#!/usr/bin/env bash
# Usage: tests/mask_changes_bad.sh BEFORE.def AFTER.def
# Breaks copies of a metal-only change in three ways and expects scripts/mask_changes.py to fail on each.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
before="$1"
after="$2"
held="M5 M6 M7 M8 M9 V4 V5 V6 V7 V8"
[ -f "$before" ] && [ -f "$after" ] || { echo "mask_changes_bad: missing $before or $after" >&2; exit 2; }
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# a wire of a clock net moved by one unit; an M5 wire of a signal net moved; the same layout twice
clock_net="$(awk '/^NETS /{n=1} n && /^    - /{name=$2} n && /USE CLOCK/ {print name; exit}' "$after")"
awk -v net="$clock_net" '$1 == "-" {inside = ($2 == net)} inside && !done && /NEW M[2-7] \( [0-9]+ [0-9]+ \)/ {sub(/\( [0-9]+ /, "( 7 "); done = 1} {print}' \
  "$after" > "$work/clock_moved.def"
awk '/^NETS /{n=1} n && !done && /NEW M5 \( [0-9]+ [0-9]+ \)/ && !/USE CLOCK/ {sub(/\( [0-9]+ /, "( 7 "); done = 1} {print}' \
  "$after" > "$work/m5_moved.def"
cp "$before" "$work/unchanged.def"

missed=0
for case in clock_moved:clock m5_moved:held unchanged:same; do
  name="${case%%:*}"
  expected="${case##*:}"
  if [ "$name" != unchanged ] && cmp -s "$after" "$work/$name.def"; then
    echo "mask_changes_bad: $name changed nothing" >&2
    missed=$((missed + 1))
    continue
  fi
  status=0
  python3 "$root/scripts/mask_changes.py" "$before" "$work/$name.def" --hold $held > "$work/$name.log" 2>&1 || status=$?
  line="$(grep '^MASKS' "$work/$name.log" || true)"
  if [ "$status" -ne 0 ] && [[ "$line" == "MASKS FAIL"* ]]; then
    echo "caught $name ($expected): $line"
  else
    echo "missed $name: exit $status, ${line:-no verdict}" >&2
    missed=$((missed + 1))
  fi
done
[ "$missed" -eq 0 ] || { echo "mask_changes_bad: $missed of 3 broken copies passed" >&2; exit 1; }
echo "mask_changes_bad: all 3 broken copies failed"
