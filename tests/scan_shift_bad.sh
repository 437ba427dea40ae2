#!/usr/bin/env bash
# Usage: tests/scan_shift_bad.sh [NETLIST.v]
# Swaps the scan inputs of two flops in a copy of the netlist and expects scan_shift_sim.sh to fail.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
netlist="$(realpath "${1:-$build/final.v}")"

if [ ! -f "$netlist" ]; then
  echo "scan_shift_bad: no netlist at $netlist" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/scan_shift_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT

# the 10th and the 5000th scan input connections trade nets
python3 - "$netlist" "$work/swapped.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
matches = list(re.finditer(r"\.SI\((\\\S+ |[^()\s]+)\)", text))
if len(matches) < 5000:
    sys.exit(f"only {len(matches)} scan inputs in the netlist")
first, second = matches[9], matches[4999]
print(f"swapped {first.group(1).strip()} and {second.group(1).strip()}")
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(sys.argv[2], "w").write(text)
EOF

status=0
SCAN_SIM_DIR="$work/sim" "$root/scripts/scan_shift_sim.sh" "$work/swapped.v" > "$work/run.log" 2>&1 || status=$?
grep 'FAIL' "$work/run.log" || true
if [ "$status" -eq 0 ] || ! grep -q '^CHECK scan_shift\..* FAIL$' "$work/run.log"; then
  echo "scan_shift_bad: the swapped netlist passed the shift simulation (exit $status)" >&2
  exit 1
fi
echo "scan_shift_bad: the swapped netlist failed the shift simulation, as it must"
