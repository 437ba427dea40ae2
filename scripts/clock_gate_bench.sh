#!/usr/bin/env bash
# Usage: scripts/clock_gate_bench.sh NETLIST.v WORK_DIR
# Runs tb/unit/clock_gate_tb.sv on the RTL of shared_edge and on its synthesized netlist, in the
# simulator from unknowns, from random values and from all ones, and in Verilator. SIM names the
# simulator command, SIM_TWO_STATE_RANDOM and SIM_TWO_STATE_ONES its options for a module run in
# two states. Modules in the file CELL_OVERRIDES, if set, replace the kit's models of those cells.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
netlist="$(realpath "$1")"
work="$(realpath -m "$2")"
verilator="${VERILATOR:-verilator}"
threads="${VERILATOR_THREADS:-2}"
rtl=(rtl/clock_gate.sv tb/unit/shared_edge.sv)
bench=tb/unit/clock_gate_tb.sv
pass_line='^clock_gate_tb PASS$'

fail() {
  echo "CHECK clock_gate.$1 - FAIL"
  echo "clock_gate_bench: $2" >&2
  exit 1
}

[ -n "${SIM:-}" ] || fail setup "SIM is not set"
[ -n "${SIM_TWO_STATE_RANDOM:-}" ] && [ -n "${SIM_TWO_STATE_ONES:-}" ] || fail setup "the two-state options are not set"
command -v "$verilator" > /dev/null || fail setup "no $verilator"
[ -f "$netlist" ] || fail setup "no netlist at $netlist"
mkdir -p "$work"
cd "$root"

# the netlist must still hold the gate, with the gated bank on its output
gate_cells="$(grep -cE '^\s*ICGx[0-9a-zA-Z]*_ASAP7_75t_[RLS]+\s' "$netlist" || true)"
gated_flops="$(python3 - "$netlist" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
outputs = set(re.findall(r"ICGx\w+\s+\S+\s*\(.*?\.GCLK\(\s*(\S+?)\s*\)", text, re.S))
flops = re.findall(r"DFF\w+\s+\S+\s*\(([^;]*)\);", text)
print(sum(1 for pins in flops if any(f".CLK({net})" in pins.replace(" ", "") for net in outputs)))
EOF
)"
if [ "$gate_cells" -ne 1 ] || [ "$gated_flops" -ne 8 ]; then
  fail netlist "the netlist has $gate_cells clock gates and $gated_flops flops on a gated clock, expected 1 and 8"
fi

# kit models of every cell that the RTL and the netlist use, less the replaced ones
grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' "${rtl[@]}" "$netlist" | sort -u > "$work/masters.txt"
cells=("$work/cells.v")
if [ -n "${CELL_OVERRIDES:-}" ]; then
  overrides="$(grep -oE '^\s*module\s+\w+' "$CELL_OVERRIDES" | awk '{print $2}')"
  grep -vxF "$overrides" "$work/masters.txt" > "$work/masters_kept.txt" || true
  mv "$work/masters_kept.txt" "$work/masters.txt"
  cells+=("$(realpath "$CELL_OVERRIDES")")
fi
python3 scripts/cell_models.py "$work/masters.txt" "$work/cells.v" || fail setup "no cell models"

failed=0
passed=0

judge() {
  local name="$1" status="$2" log="$3" summary
  summary="$(sed -nE 's/^clock_gate_tb: ([0-9]+) edges compared, ([0-9]+) open, ([0-9]+) held, ([0-9]+) opened by test enable, ([0-9]+) wrong$/\1_edges,\2_open,\3_held,\4_test_enable,\5_wrong/p' "$log" | tail -1)"
  if [ "$status" -eq 0 ] && grep -Eq "$pass_line" "$log" && ! grep -q 'clock_gate_tb FAIL' "$log"; then
    echo "CHECK clock_gate.$name $summary PASS"
    passed=$((passed + 1))
  else
    grep -E '^clock_gate_tb: cycle' "$log" | head -2 >&2 || true
    echo "CHECK clock_gate.$name ${summary:-no_summary},exit_$status FAIL"
    failed=$((failed + 1))
  fi
}

simulate() {
  local name="$1"
  shift
  local status=0
  # shellcheck disable=SC2086
  timeout 300 $SIM "$@" --top clock_gate_tb > "$work/$name.log" 2>&1 || status=$?
  judge "$name" "$status" "$work/$name.log"
}

verilate() {
  local name="$1"
  shift
  local status=0
  rm -rf "$work/$name.obj"
  timeout 600 "$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -j "$threads" --top-module clock_gate_tb --Mdir "$work/$name.obj" "$@" > "$work/$name.build.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    tail -5 "$work/$name.build.log" >&2
    echo "CHECK clock_gate.$name build_exit_$status FAIL"
    failed=$((failed + 1))
    return
  fi
  timeout 300 "$work/$name.obj/Vclock_gate_tb" +verilator+rand+reset+2 > "$work/$name.log" 2>&1 || status=$?
  judge "$name" "$status" "$work/$name.log"
}

for design in rtl netlist; do
  if [ "$design" = rtl ]; then sources=("${rtl[@]}"); else sources=("$netlist"); fi
  simulate "${design}_four_state" "${cells[@]}" "${sources[@]}" "$bench"
  # shellcheck disable=SC2086
  simulate "${design}_two_state_random" $SIM_TWO_STATE_RANDOM shared_edge "${cells[@]}" "${sources[@]}" "$bench"
  # shellcheck disable=SC2086
  simulate "${design}_two_state_ones" $SIM_TWO_STATE_ONES shared_edge "${cells[@]}" "${sources[@]}" "$bench"
  verilate "${design}_verilator" "${cells[@]}" "${sources[@]}" "$bench"
done

if [ "$failed" -ne 0 ]; then
  echo "CHECKS FAIL $failed of $((passed + failed)) runs of the shared-edge bench"
  exit 1
fi
echo "CHECKS PASS $passed runs of the shared-edge bench"
