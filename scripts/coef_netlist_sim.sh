#!/usr/bin/env bash
# Usage: scripts/coef_netlist_sim.sh NETLIST.v SCAN_CHAINS.txt|none [WORK_DIR]
# Runs the first coefficient read after power-up on a flat netlist, once from unknown registers
# and once from a scan load that leaves the staging toggles, coef_seen and ack_q at 1 in both
# carriers. A synthesized netlist has no chains (none), and runs from unknown registers alone.
# SIM names the simulator command. Passes on the line COEF NETLIST PASS.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"

fail() {
  echo "CHECK coef_netlist_run $1 - FAIL"
  echo "coef_netlist_sim: $2" >&2
  exit 1
}

[ -n "${SIM:-}" ] || fail no_simulator "SIM is not set"
[ $# -ge 2 ] || fail no_arguments "a netlist and its chain listing are needed"
[ -f "$1" ] || fail no_netlist "no netlist at $1"
[ "$2" = none ] || [ -f "$2" ] || fail no_chains "no chain listing at $2"
netlist="$(realpath "$1")"
chain_options=()
[ "$2" = none ] || chain_options=(--chains-report "$(realpath "$2")")
work="$(realpath -m "${3:-$build/coef_netlist}")"
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# scan load, probes and cell models for this netlist
python3 tb/netlist/scan_load.py "$netlist" "${chain_options[@]}" --out "$work" > "$work/load.log" 2>&1 \
  || { cat "$work/load.log"; fail no_load "the chains could not be traced (see $work/load.log)"; }
grep -E '^(CHECK|NOTE no scan)' "$work/load.log"
python3 scripts/cell_models.py "$work/masters.txt" "$work/cells.v" || fail no_models "no cell models"

# without a clock-to-output delay the zero-delay netlist races: clk_bb comes from the divider flop
# some deltas after clk_root, so a flop on clk_bb would take the new value of a core flop that
# changed at the same edge. A synthesized netlist is simulated from a copy whose divider flops
# have models of their own.
if [ "$2" = none ]; then
  python3 tb/netlist/flop_delay.py "$work/cells.v" --netlist "$netlist" "$work/netlist.v" \
    || fail no_models "the flop models could not be delayed"
  netlist="$work/netlist.v"
else
  python3 tb/netlist/flop_delay.py "$work/cells.v" || fail no_models "the flop models could not be delayed"
fi
{
  echo "$work/cells.v"
  for model in tb/models/*.v; do echo "$root/$model"; done
  echo "$netlist"
  echo "$root/tb/netlist/coef_first_read_netlist_tb.sv"
} > "$work/files.f"

status=0
$SIM +incdir+"$work" -f "$work/files.f" --top coef_first_read_netlist_tb $(cat "$work/plusargs.txt") \
  > "$work/sim.log" 2>&1 || status=$?
grep -E '^(CHECK|coef_netlist:)' "$work/sim.log" || true
if [ "$status" -eq 0 ] && grep -q '^COEF NETLIST PASS$' "$work/sim.log"; then
  echo "CHECKS PASS first coefficient read on $netlist"
  exit 0
fi
tail -5 "$work/sim.log" >&2
echo "CHECKS FAIL first coefficient read on $netlist (simulator exit $status)"
exit 1
