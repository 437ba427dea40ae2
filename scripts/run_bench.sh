#!/usr/bin/env bash
# Usage: scripts/run_bench.sh NAME PASS_PATTERN SIMULATOR_ARGUMENTS...
# Runs one bench with the simulator command in SIM, from the project's root. It passes when the
# simulator exits 0 and a line of its output matches PASS_PATTERN (an extended regular expression).
set -euo pipefail

name="$1"
pattern="$2"
shift 2
root="$(cd "$(dirname "$0")/.." && pwd)"
log="${BENCH_LOG_DIR:-${BUILD_DIR:-$root/build}/unit}/$name.log"

if [ -z "${SIM:-}" ]; then
  echo "CHECK bench.$name no_simulator FAIL"
  exit 1
fi
mkdir -p "$(dirname "$log")"
cd "$root"

status=0
$SIM "$@" > "$log" 2>&1 || status=$?
if [ "$status" -eq 0 ] && grep -Eq "$pattern" "$log"; then
  echo "CHECK bench.$name $(grep -E "$pattern" "$log" | tail -1 | tr -s ' ') PASS"
  exit 0
fi
tail -15 "$log" >&2
echo "CHECK bench.$name exit_$status$(grep -Eq "$pattern" "$log" || echo ',no_pass_line') FAIL"
exit 1
