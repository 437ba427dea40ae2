#!/usr/bin/env bash
# Usage: scripts/sram_inputs_sim.sh NETLIST.v SCAN_CHAINS.txt [WORK_DIR]
# SIM names the simulator command. Passes on the line SRAM INPUTS PASS.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
limit="${SRAM_INPUTS_TIMEOUT:-600}"

fail() {
  echo "CHECK sram_inputs_run $1 - FAIL"
  echo "sram_inputs_sim: $2" >&2
  exit 1
}

[ -n "${SIM:-}" ] || fail no_simulator "SIM is not set"
[ $# -ge 2 ] || fail no_arguments "a netlist and its chain listing are needed"
[ -f "$1" ] || fail no_netlist "no netlist at $1"
[ -f "$2" ] || fail no_chains "no chain listing at $2"
netlist="$(realpath "$1")"
chains="$(realpath "$2")"
work="$(realpath -m "${3:-$build/sram_inputs}")"
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# pattern, faults, probes and cell models for this netlist
python3 tb/netlist/sram_inputs_load.py "$netlist" --chains-report "$chains" --out "$work" > "$work/load.log" 2>&1 \
  || { cat "$work/load.log"; fail no_load "the chains, pins or trees could not be traced (see $work/load.log)"; }
grep -E '^CHECK|^NOTE (collar|pin|behind|[0-9]+ observation)' "$work/load.log"
python3 scripts/cell_models.py "$work/masters.txt" "$work/cells.v" || fail no_models "no cell models"
python3 tb/netlist/flop_delay.py "$work/cells.v" || fail no_models "the flop models could not be delayed"
{
  echo "$work/cells.v"
  for model in tb/models/*.v; do echo "$root/$model"; done
  echo "$netlist"
  echo "$root/tb/netlist/sram_inputs_tb.sv"
} > "$work/files.f"

status=0
timeout "$limit" $SIM +incdir+"$work" -f "$work/files.f" --top sram_inputs_tb $(cat "$work/plusargs.txt") \
  > "$work/sim.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail time_out "the simulation ran past $limit s (see $work/sim.log)"
grep -E '^(CHECK|sram_inputs:)' "$work/sim.log" || true

# every check line parsed, and the summary agrees with them
checks="$(grep -c '^CHECK sram_inputs\.' "$work/sim.log" || true)"
if grep '^CHECK sram_inputs\.' "$work/sim.log" | grep -Evq '^CHECK sram_inputs\.[a-z0-9_]+ [^ ]+ [^ ]+ (PASS|FAIL)$'; then
  fail unparsed "a check line of $work/sim.log does not parse"
fi
summary="sram_inputs: $checks of $checks checks passed"
if [ "$status" -eq 0 ] && [ "$checks" -gt 0 ] && grep -qx "$summary" "$work/sim.log" \
    && [ "$(grep -cx 'SRAM INPUTS PASS' "$work/sim.log")" -eq 1 ]; then
  echo "CHECKS PASS SRAM input faults observed on $netlist"
  exit 0
fi
tail -5 "$work/sim.log" >&2
echo "CHECKS FAIL SRAM input faults observed on $netlist (simulator exit $status)"
exit 1
