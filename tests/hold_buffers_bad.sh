#!/usr/bin/env bash
# Usage: tests/hold_buffers_bad.sh [DEF]
# Runs hold_buffers.tcl on a copy of a layout whose hold repair cells carry another name, and expects
# it to fail rather than count none.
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

perl -pe 's/(?<=[ (])hold(\d+)(?=[ )]|$)/repair_hold$1/g' "$source_def" > "$work/renamed.def"
if cmp -s "$work/renamed.def" "$source_def"; then
  echo "hold_buffers_bad: no hold cell to rename in $source_def" >&2
  exit 2
fi

status=0
(cd "$root" && HOLD_DEF="$work/renamed.def" HOLD_REPORT="$work/hold_buffers.txt" $runner scripts/hold_buffers.tcl) \
  > "$work/run.log" 2>&1 || status=$?

line="$(grep -F 'CHECK hold_buffers_input ' "$work/run.log" || true)"
if [ "$status" -eq 0 ] || [[ "$line" != *" FAIL" ]]; then
  echo "hold_buffers_bad: exit $status, ${line:-no input line}" >&2
  exit 1
fi
echo "caught: $line"
echo "hold_buffers_bad: the renamed hold cells failed"
