#!/usr/bin/env bash
# Usage: tests/pins_bad.sh FINAL.def PINS.txt
# The pin checks must fail when one pin of the DEF moves by one track, when the listing puts a pin
# on another edge, and when two pins of the listing change places.
set -euo pipefail

def="$1"
listing="$2"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# the first signal pin's placement moved by 48 nm
awk '/^PINS / {section = 1} /^END PINS/ {section = 0}
  section && /^    - / {pin = !/SPECIAL/}
  section && pin && !done && /\+ (PLACED|FIXED) \(/ {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ");
    sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " xy[1] " " xy[2] + 48 " )"); done = 1}
  {print}' "$def" > "$work/moved.def"
if cmp -s "$def" "$work/moved.def"; then
  echo "CHECK pins_bad no_pin_moved FAIL"
  exit 1
fi
if python3 scripts/compare_pins.py def "$def" "$work/moved.def" > /dev/null; then
  echo "CHECK pins_bad moved_pin_passed FAIL"
  exit 1
fi

# a pin on another edge, and two pins in the other order
awk '!/^#/ && !done {$3 = ($3 == "west" ? "east" : "west"); done = 1} {print}' "$listing" > "$work/side.txt"
if python3 scripts/compare_pins.py sides_def "$work/side.txt" "$def" > /dev/null; then
  echo "CHECK pins_bad changed_edge_passed FAIL"
  exit 1
fi
awk '!/^#/ {n++} !/^#/ && n == 1 {held = $0; next} {print} !/^#/ && n == 2 && held != "" {print held; held = ""}' \
  "$listing" > "$work/order.txt"
if python3 scripts/compare_pins.py sides_def "$work/order.txt" "$def" > /dev/null; then
  echo "CHECK pins_bad changed_order_passed FAIL"
  exit 1
fi
echo "CHECK pins_bad moved_pin,changed_edge,changed_order_caught PASS"
