#!/usr/bin/env bash
# Usage: tests/hold_buffers_bad.sh [DEF]
# Runs hold_buffers.tcl on two copies of a layout, one whose hold repair cells carry another name and
# one whose baseband clock mux does, and expects each to fail rather than count none or leave the
# clock domains unknown.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
source_def="$(realpath "${1:-$build/final.def}")"
runner="${PNR:-openroad} ${PNR_FLAGS:--no_init -exit}"

if [ ! -f "$source_def" ]; then
  echo "hold_buffers_bad: no DEF at $source_def" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/hold_buffers_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT

# expect_failure CASE PERL_SUBSTITUTION REASON
expect_failure() {
  local case="$1" substitution="$2" reason="$3"
  perl -pe "$substitution" "$source_def" > "$work/$case.def"
  if cmp -s "$work/$case.def" "$source_def"; then
    echo "hold_buffers_bad: $case changed nothing in $source_def" >&2
    exit 2
  fi

  local status=0
  (cd "$root" && HOLD_DEF="$work/$case.def" HOLD_REPORT="$work/$case.txt" $runner scripts/hold_buffers.tcl) \
    > "$work/$case.log" 2>&1 || status=$?

  local line
  line="$(grep -F 'CHECK hold_buffers_input ' "$work/$case.log" || true)"
  if [ "$status" -eq 0 ] || [[ "$line" != *" FAIL" ]] || [[ "$line" != *"$reason"* ]]; then
    echo "hold_buffers_bad: $case gave exit $status, ${line:-no input line}" >&2
    exit 1
  fi
  echo "caught: $line"
}

expect_failure renamed 's/(?<=[ (])hold(\d+)(?=[ )]|$)/repair_hold$1/g' no_cells_named_hold
expect_failure no_bb_mux 's/(?<=[ (])u_clock_reset\.u_bb_mux\.u_cell(?=[ )]|$)/u_clock_reset.u_bb_select.u_cell/g' \
  no_clock_mux_u_clock_reset.u_bb_mux
echo "hold_buffers_bad: the renamed hold cells and the renamed clock mux failed"
