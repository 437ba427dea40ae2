#!/usr/bin/env bash
# Usage: tests/scan_shift_gates.sh [NETLIST.v]
# Puts kit clock gates with their enable tied low into the clocks of scan flops in a copy of a
# stitched netlist: one gate for a run of eight flops and one for every 97th flop of each chain.
# With the gates' test enable on scan_en the shift simulation must pass, so the gate models open in
# shift; with the test enable tied low it must fail on every chain that holds a gate.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
netlist="$(realpath "${1:-$build/final.v}")"
report="${SCAN_CHAIN_REPORT:-$build/scan_chains.txt}"
chains="${SCAN_CHAINS:-16}"

if [ ! -f "$netlist" ] || [ ! -f "$report" ]; then
  echo "scan_shift_gates: no netlist at $netlist or no chain listing at $report" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/scan_shift_gates.XXXXXX")")"
trap 'rm -rf "$work"' EXIT

python3 - "$netlist" "$report" "$work" <<'EOF'
import re
import sys
from collections import defaultdict

netlist, report, work = sys.argv[1:]

chosen = defaultdict(list)
with open(report) as stream:
    next(stream)
    for line in stream:
        chain, position, instance = line.rstrip("\n").split("\t")[:3]
        position = int(position)
        name = instance.replace("\\", "")
        if 10 <= position < 18:
            chosen[f"bank{chain}"].append(name)
        elif position % 97 == 50:
            chosen[f"single{chain}_{position}"].append(name)
gate_of = {name: gate for gate, names in chosen.items() for name in names}

text = open(netlist).read()
found = set()


def regate(match):
    name = match.group(2).replace("\\", "").strip()
    if name not in gate_of:
        return match.group(0)
    found.add(name)
    ports = re.sub(r"\.CLK\(([^()]*)\)", f".CLK(test_gate_{gate_of[name]}_clock)", match.group(3), count=1)
    return match.group(1) + match.group(2) + ports


text = re.sub(r"(\n\s*SDF\w+\s+)(\\\S+\s|\S+\s)(\s*\([^;]*\);)", regate, text)
missing = set(gate_of) - found
if missing:
    sys.exit(f"scan_shift_gates: {len(missing)} listed flops not in the netlist, such as {sorted(missing)[0]}")

# each gate takes the clock that its first flop had
clocks = {}
for block in re.finditer(r"\n\s*SDF\w+\s+(\\\S+\s|\S+\s)\s*\(([^;]*)\);", open(netlist).read()):
    name = block.group(1).replace("\\", "").strip()
    if name in gate_of and gate_of[name] not in clocks:
        clocks[gate_of[name]] = re.search(r"\.CLK\(([^()]*)\)", block.group(2)).group(1).strip()

for variant, test_enable in (("open", "scan_en"), ("closed", "1'b0")):
    lines = []
    for gate in chosen:
        lines.append(f" wire test_gate_{gate}_clock;")
        lines.append(f" ICGx2_ASAP7_75t_L test_gate_{gate} (.CLK({clocks[gate]}), .ENA(1'b0), .SE({test_enable}),"
                     f" .GCLK(test_gate_{gate}_clock));")
    end = text.rindex("endmodule")
    open(f"{work}/{variant}.v", "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])
print(f"scan_shift_gates: {len(chosen)} gates on {len(gate_of)} flops")
EOF

status=0
SCAN_SIM_DIR="$work/open_sim" "$root/scripts/scan_shift_sim.sh" "$work/open.v" > "$work/open.log" 2>&1 || status=$?
grep '^CHECKS' "$work/open.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^ICGx2_ASAP7_75t_L$' "$work/open_sim/masters.txt"; then
  tail -20 "$work/open.log" >&2
  echo "scan_shift_gates: the shift failed with the gates open in shift (exit $status)"
  exit 1
fi

status=0
SCAN_SIM_DIR="$work/closed_sim" "$root/scripts/scan_shift_sim.sh" "$work/closed.v" > "$work/closed.log" 2>&1 || status=$?
failed="$(grep -c '^CHECK scan_shift\.[0-9]* .* FAIL$' "$work/closed.log" || true)"
if [ "$status" -eq 0 ] || [ "$failed" -ne "$chains" ]; then
  grep '^CHECK' "$work/closed.log" >&2 || true
  echo "scan_shift_gates: with the test enable tied low $failed of $chains chains failed (exit $status)"
  exit 1
fi
echo "scan_shift_gates: every chain shifted through its gates on scan_en, and all $chains failed with them closed"
