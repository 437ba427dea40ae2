#!/usr/bin/env bash
# Usage: tests/targets_bad.sh [DEF]
# Runs targets.tcl on a copy of a layout whose RVT cells all became SLVT and whose clock gates drive
# nothing, with a loop latency log over its bound and no timing session, and expects each of those to fail.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
source_def="$(realpath "${1:-$build/final.def}")"
runner="${PNR:-openroad} ${PNR_FLAGS:--no_init -exit}"

if [ ! -f "$source_def" ]; then
  echo "targets_bad: no DEF at $source_def" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/targets_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT

sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' -e 's/( [^ ]* GCLK )//g' "$source_def" > "$work/slvt.def"
if ! grep -q ' GCLK ' "$source_def"; then
  echo "targets_bad: no clock gate output in $source_def to cut" >&2
  exit 2
fi
printf 'FIGURE loop_latency_cycles 120\n' > "$work/loop.log"

status=0
(cd "$root" && env -u SIM BUILD_DIR="$work" TARGETS_DEF="$work/slvt.def" TARGETS_LOOP_LOG="$work/loop.log" \
  TARGETS_MODES=none $runner scripts/targets.tcl) > "$work/run.log" 2>&1 || status=$?

missed=0
for item in slvt_share_pct clock_sinks_off_trees loop_latency_cycles session.func.SS; do
  line="$(grep -F "CHECK $item " "$work/run.log" || true)"
  if [[ "$line" == *" FAIL" ]]; then
    echo "caught: $line"
  else
    echo "missed $item: ${line:-no line}" >&2
    missed=$((missed + 1))
  fi
done
if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "targets_bad: exit $status with $missed items not failing" >&2
  exit 1
fi
echo "targets_bad: every broken input failed"
