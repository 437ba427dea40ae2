#!/usr/bin/env bash
# Usage: scripts/loop_latency.sh [LIMIT]
# SIM must name the simulator command; it is called as: $SIM -f FILELIST --top TOP [+plusargs]
set -euo pipefail

limit="${1:-96}"
root="$(cd "$(dirname "$0")/.." && pwd)"
build="$(realpath -m "${BUILD_DIR:-$root/build}")/loop_latency"

# LOOP_LATENCY_ROOT names another copy of the sources, such as a patched one
cd "${LOOP_LATENCY_ROOT:-$root}"

if [ -z "${SIM:-}" ]; then
  echo "loop_latency: SIM is not set, no simulator to run" >&2
  exit 2
fi

mkdir -p "$build"

# models of the kit cells that the listed sources instantiate
grep -v '^tb/' tb/unit/loop_latency.f | xargs grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' \
  | sort -u > "$build/masters.txt" || true
if ! python3 scripts/cell_models.py "$build/masters.txt" "$build/cells.v"; then
  echo "loop_latency: no cell models" >&2
  exit 1
fi

status=0
$SIM -f tb/unit/loop_latency.f "$build/cells.v" --top loop_latency_tb > "$build/run.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -20 "$build/run.log" >&2
  echo "loop_latency: simulation failed with status $status" >&2
  exit 1
fi

figure="$(sed -n 's/^FIGURE loop_latency_cycles \([0-9][0-9]*\)$/\1/p' "$build/run.log" | tail -1)"
if [ -z "$figure" ]; then
  echo "loop_latency: no figure in $build/run.log" >&2
  exit 1
fi

echo "FIGURE loop_latency_cycles $figure"
if [ "$figure" -gt "$limit" ]; then
  echo "loop_latency: $figure core cycles exceeds the limit of $limit" >&2
  exit 1
fi
echo "loop_latency: $figure core cycles within the limit of $limit"
