#!/usr/bin/env bash
# Usage: tests/equivalence_bad.sh NETLIST.v [WORK_DIR]
# Swaps the inverter that drives frm_data0[5] for a buffer in a copy of the netlist, and
# expects the equivalence check to find the difference. Run from make equivalence_bad.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
netlist="$(readlink -f "${1:-}")"
work="$(readlink -m "${2:-${BUILD_DIR:-$root/build}/equivalence_bad}")"
if [ ! -f "$netlist" ]; then
  echo "equivalence_bad: no netlist at ${1:-(none given)}" >&2
  exit 2
fi

mkdir -p "$work/netlist"
copy="$work/netlist/swapped.v"
awk '
  held != "" {
    if (!done && $0 ~ /\.Y\(frm_data0\[5\]\)\);/) { sub(/INVx[0-9]+_/, "BUFx2_", held); done = 1 }
    print held; held = ""
  }
  /^ INVx[0-9]+_ASAP7_75t_(R|L|SL) / { held = $0; next }
  { print }
  END { if (held != "") print held }
' "$netlist" > "$copy"
if cmp -s "$netlist" "$copy"; then
  echo "equivalence_bad: no inverter drives frm_data0[5] in $netlist" >&2
  exit 2
fi
{ diff "$netlist" "$copy" || true; } | sed -n "s/^> /swapped: /p"

status=0
"$root/tools/equivalence.sh" "$copy" "$work/check" > "$work/result.txt" 2>&1 || status=$?
if [ "$status" -ne 0 ] && grep -q 'not_equivalent FAIL' "$work/result.txt"; then
  grep 'CHECK equivalence' "$work/result.txt"
  echo "equivalence_bad: the swapped gate was found"
  exit 0
fi
cat "$work/result.txt" >&2
echo "equivalence_bad: the copy with a swapped gate was not shown different (exit $status)" >&2
exit 1
