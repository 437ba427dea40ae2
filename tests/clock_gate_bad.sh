#!/usr/bin/env bash
# Usage: tests/clock_gate_bad.sh NETLIST.v
# Runs the shared-edge bench with a clock gate model whose gated clock is assigned nonblocking, one
# step after the ungated registers have taken their new values, and expects every run to fail.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
netlist="$(realpath "$1")"

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/clock_gate_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT

cat > "$work/late_gate.v" <<'MODEL'
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output reg GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @* if (!CLK) enable_latch = ENA | SE;

  always @(posedge CLK or negedge CLK) GCLK <= CLK & enable_latch;
endmodule
MODEL

status=0
CELL_OVERRIDES="$work/late_gate.v" "$root/scripts/clock_gate_bench.sh" "$netlist" "$work/runs" > "$work/run.log" 2>&1 \
  || status=$?
grep '^CHECK' "$work/run.log" || true
runs="$(grep -c '^CHECK clock_gate\.' "$work/run.log" || true)"
# a run counts as caught only where the bench saw wrong values, not where it failed to start
caught="$(grep -cE '^CHECK clock_gate\..*,[1-9][0-9]*_wrong,exit_[0-9]+ FAIL$' "$work/run.log" || true)"
setup="$(grep -cE '^CHECK clock_gate\.(setup|netlist) ' "$work/run.log" || true)"
if [ "$status" -ne 0 ] && [ "$setup" -eq 0 ] && [ "$runs" -eq 8 ] && [ "$caught" -eq 8 ]; then
  echo "clock_gate_bad: the late gate model failed all $runs runs, as it must"
  exit 0
fi
tail -5 "$work/run.log" >&2
echo "clock_gate_bad: the late gate model failed $caught of $runs runs (exit $status)" >&2
exit 1
