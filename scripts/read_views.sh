#!/usr/bin/env bash
# Usage: scripts/read_views.sh VIEWS_DIR LOG
# Reads every hand-off view once, as the chip team would, and fails when one of them doesn't read.
set -uo pipefail

views="$1"
log="$2"
runner="${PNR:-openroad} ${PNR_FLAGS:--exit -no_init} -threads ${THREADS:-4}"
corners="${VIEW_CORNERS:-ss ff}"
: > "$log"
output="$(mktemp)"
trap 'rm -f "$output"' EXIT

failed=0
sessions=0
run() {
  local label="$1" done_line="$2"
  shift 2
  sessions=$((sessions + 1))
  echo "=== $label" >> "$log"
  "$@" > "$output" 2>&1
  local status=$?
  cat "$output" >> "$log"
  if [ "$status" -ne 0 ] || ! grep -qx "$done_line" "$output"; then
    echo "READ FAIL $label: exit $status" >> "$log"
    failed=$((failed + 1))
  fi
}

export READ_VIEWS_DIR="$views"
run "LEF and Liberty, corners $corners" "READ abstract done" \
  env READ_PART=abstract READ_CORNERS="$corners" $runner flow/read_views.tcl
for corner in $corners; do
  run "LEF, Liberty $corner and SDC abstract $corner, the block alone" "READ abstract timing $corner done" \
    env READ_PART=abstract_timing READ_CORNER="$corner" $runner flow/read_views.tcl
done
for corner in $corners; do
  for mode in func shift; do
    run "netlist, SPEF $corner, SDC $mode" "READ flat $mode $corner done" \
      env READ_PART=flat READ_CORNER="$corner" READ_MODE="$mode" $runner flow/read_views.tcl
  done
done
run "GDS" "READ gds done" "${PYTHON_EXE:-python3}" scripts/read_gds.py "$views/$TOP.gds" "$TOP"

if [ "$failed" -eq 0 ]; then
  echo "READ VIEWS PASS $sessions of $sessions readings" >> "$log"
else
  echo "READ VIEWS FAIL $failed of $sessions readings" >> "$log"
fi
grep '^READ' "$log"
[ "$failed" -eq 0 ]
