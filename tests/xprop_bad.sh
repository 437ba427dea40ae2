#!/usr/bin/env bash
# Usage: tests/xprop_bad.sh
# Runs the four-state bench of the top on a copy of the RTL whose write address handshake
# register has lost its reset, and expects the bench to fail. Run from make xprop_bad, which
# sets SIM, RTL_FILES and BENCH_MODELS.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
if [ -z "${SIM:-}" ] || [ -z "${RTL_FILES:-}" ]; then
  echo "xprop_bad: SIM and RTL_FILES must be set" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/xprop_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT
cd "$root"

copies=()
for file in $RTL_FILES; do
  mkdir -p "$work/$(dirname "$file")"
  cp "$file" "$work/$file"
  copies+=("$work/$file")
done

# aw_held then stays unknown after reset, and axi_awready with it
sed -i '0,/^      aw_held <= 1.b0;$/{/^      aw_held <= 1.b0;$/d}' "$work/rtl/axi_regs.sv"
if cmp -s rtl/axi_regs.sv "$work/rtl/axi_regs.sv"; then
  echo "xprop_bad: the edit changed nothing in axi_regs.sv" >&2
  exit 2
fi

status=0
# shellcheck disable=SC2086
BENCH_LOG_DIR="$work" scripts/run_bench.sh xprop_bad '^XPROP PASS$' "${copies[@]}" $BENCH_MODELS \
  tb/xprop/copper_dfe_xprop_tb.sv --top copper_dfe_xprop_tb > "$work/result.txt" 2>&1 || status=$?
line="$(grep -m1 -E '^xprop: unknown control output' "$work/xprop_bad.log" || true)"
if [ "$status" -ne 0 ] && grep -q '^XPROP FAIL' "$work/xprop_bad.log"; then
  echo "caught reset_removed: $line; $(grep '^XPROP FAIL' "$work/xprop_bad.log")"
  echo "xprop_bad: the broken copy failed"
  exit 0
fi
cat "$work/result.txt" >&2
echo "xprop_bad: the copy without the reset passed (exit $status)" >&2
exit 1
