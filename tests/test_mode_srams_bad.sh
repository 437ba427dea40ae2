#!/usr/bin/env bash
# Usage: tests/test_mode_srams_bad.sh NETLIST.v SCAN_CHAINS.txt
# Copies a final netlist twice with its nine macro gates reconnected: as release 2.0 had them (SE on
# scan_en, ENA the macro's enable alone), and closed on scan_en alone (SE tied 0, ENA the enable and
# not scan_en). Passes only when the bench of the SRAMs in test mode fails on both copies for the
# expected reasons and on no other check. Run from make test_mode_srams_bad, which sets SIM.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
if [ -z "${SIM:-}" ] || [ $# -ne 2 ]; then
  echo "test_mode_srams_bad: SIM, a netlist and its chain listing are needed" >&2
  exit 2
fi
for input in "$1" "$2"; do
  [ -f "$input" ] || { echo "test_mode_srams_bad: no file $input" >&2; exit 1; }
done

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/test_mode_srams_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT
cd "$root"

# groups that must fail on each copy; exit_edges depends on the scan data left at the exit
failures=0
for mode in scan_en scan_en_only; do
  case "$mode" in
    scan_en) must_fail="shift_edges capture_edges readback" ;;
    scan_en_only) must_fail="capture_edges readback" ;;
  esac
  may_fail="exit_edges"

  python3 tb/netlist/macro_gates.py "$1" "$work/$mode.v" --mode "$mode" > "$work/$mode.edit.log" 2>&1 \
    || { cat "$work/$mode.edit.log" >&2; echo "test_mode_srams_bad: $mode: the copy could not be made" >&2; exit 1; }
  status=0
  scripts/test_mode_srams_sim.sh "$work/$mode.v" "$2" "$work/$mode" > "$work/$mode.txt" 2>&1 || status=$?
  log="$work/$mode/sim.log"
  if [ ! -f "$log" ] || ! grep -Eq '^test_mode_srams: [0-9]+ of [0-9]+ checks passed$' "$log"; then
    cat "$work/$mode.txt" >&2
    echo "test_mode_srams_bad: $mode: the bench did not run to its end" >&2
    exit 1
  fi

  problems=""
  [ "$status" -ne 0 ] || problems="$problems the_bench_passed"
  while read -r group state; do
    if echo " $must_fail " | grep -q " $group "; then
      [ "$state" = FAIL ] || problems="$problems ${group}_passed"
    elif ! echo " $may_fail " | grep -q " $group "; then
      [ "$state" = PASS ] || problems="$problems ${group}_failed"
    fi
  done < <(grep -E '^CHECK test_mode_srams\.' "$log" | sed -E 's/^CHECK test_mode_srams\.([a-z0-9_]+) .* (PASS|FAIL)$/\1 \2/')
  for group in $must_fail; do
    grep -Eq "^CHECK test_mode_srams\.$group " "$log" || problems="$problems no_$group"
  done
  grep -E '^CHECK test_mode_srams\.(shift_edges|capture_edges|exit_edges|readback) ' "$log" | sed "s/^/$mode: /"
  if [ -n "$problems" ]; then
    tail -20 "$log" >&2
    echo "test_mode_srams_bad: $mode: not the expected failure:$problems" >&2
    failures=$((failures + 1))
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "test_mode_srams_bad: the bench failed on release 2.0's macro gates and on gates closed on scan_en alone, as it must"
  exit 0
fi
exit 1
