#!/usr/bin/env bash
# Usage: tests/sram_inputs_bad.sh NETLIST.v SCAN_CHAINS.txt
# Runs the bench of the SRAM input observation on a netlist without observation registers (release
# 2.1's final netlist and its chain listing). Passes only when the bench runs to its end and fails
# at every pin fault with an unload equal to the fault-free one, while the fault-free runs, the
# load and the functional set-up pass. Run from make sram_inputs_bad, which sets SIM.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
if [ -z "${SIM:-}" ] || [ $# -ne 2 ] || [ -z "$1" ] || [ -z "$2" ]; then
  echo "sram_inputs_bad: SIM, a netlist without observation registers and its chain listing are needed" >&2
  exit 2
fi
for input in "$1" "$2"; do
  [ -f "$input" ] || { echo "sram_inputs_bad: no file $input" >&2; exit 1; }
done

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/sram_inputs_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT
cd "$root"

status=0
scripts/sram_inputs_sim.sh "$1" "$2" "$work/run" > "$work/run.txt" 2>&1 || status=$?
log="$work/run/sim.log"
if [ ! -f "$log" ] || ! grep -Eq '^sram_inputs: [0-9]+ of [0-9]+ checks passed$' "$log"; then
  cat "$work/run.txt" >&2
  echo "sram_inputs_bad: the bench did not run to its end" >&2
  exit 1
fi

# groups that must pass, groups that must fail, and the structure and collar groups, which fail
# for want of the trees and collars
must_pass="reset_state func entry_quiet load fault_free captures bench_errors"
must_fail="pin0 pin1 pin2 pin3 pin4 pin5 pin6 pin7 pin8"
problems=""
[ "$status" -ne 0 ] || problems="$problems the_bench_passed"
while read -r group value state; do
  if echo " $must_fail " | grep -q " $group "; then
    [ "$state" = FAIL ] || problems="$problems ${group}_passed"
    echo "$value" | grep -Eq '^stuck[01],0_bits,' || problems="$problems ${group}_unload_changed"
  elif echo " $must_pass " | grep -q " $group "; then
    [ "$state" = PASS ] || problems="$problems ${group}_failed"
  fi
done < <(grep -E '^CHECK sram_inputs\.' "$log" | sed -E 's/^CHECK sram_inputs\.([a-z0-9_]+) ([^ ]+) [^ ]+ (PASS|FAIL)$/\1 \2 \3/')
for group in $must_fail $must_pass; do
  grep -Eq "^CHECK sram_inputs\.$group " "$log" || problems="$problems no_$group"
done
grep -E '^CHECK sram_inputs\.(pin[0-9]|trees|fault_free) ' "$log"
if [ -n "$problems" ]; then
  tail -20 "$log" >&2
  echo "sram_inputs_bad: not the expected failure:$problems" >&2
  exit 1
fi
echo "sram_inputs_bad: every pin fault left the unload unchanged on $1, as it must without observation registers"
exit 0
