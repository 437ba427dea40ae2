#!/usr/bin/env bash
# Usage: scripts/scan_shift_sim.sh [NETLIST.v | LAYOUT.def]
# SIM names the simulator command, called as: $SIM -f FILELIST --top TOP [+plusargs].
# A DEF is first written out as Verilog by the layout tool (PNR, default openroad).
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
netlist="$(realpath "${1:-$build/final.v}")"
report="${SCAN_CHAIN_REPORT:-$build/scan_chains.txt}"
work="$(realpath -m "${SCAN_SIM_DIR:-$build/scan_shift}")"
chains="${SCAN_CHAINS:-16}"

fail() {
  echo "CHECK scan_shift_run $1 - FAIL"
  echo "scan_shift_sim: $2" >&2
  exit 1
}

[ -n "${SIM:-}" ] || fail no_simulator "SIM is not set"
[ -f "$netlist" ] || fail no_netlist "no netlist at $netlist"
mkdir -p "$work"
cd "$root"

# netlist from a layout
if [[ "$netlist" == *.def ]]; then
  platform="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
  {
    echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    for vt in L R SL; do echo "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done
    for macro in ${MACROS:-fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46}; do
      echo "read_lef $platform/lef/$macro.lef"
    done
    echo "read_def $netlist"
    echo "write_verilog $work/netlist.v"
  } > "$work/netlist.tcl"
  ${PNR:-openroad} ${PNR_FLAGS:--no_init -exit} "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail no_netlist "could not write a netlist from $netlist (see $work/netlist.log)"
  netlist="$work/netlist.v"
fi

# chains from the netlist, held to the stitch stage's listing
report_option=()
if [ -f "$report" ]; then
  report_option=(--report "$report")
else
  echo "NOTE no chain listing at $report: chain lengths come from the netlist alone"
fi
status=0
python3 scripts/scan_chains.py "$netlist" --chains "$chains" "${report_option[@]}" \
  --plusargs "$work/plusargs.txt" --masters "$work/masters.txt" > "$work/chains.log" 2>&1 || status=$?
cat "$work/chains.log"
[ -s "$work/plusargs.txt" ] || fail no_chains "the netlist could not be traced (see $work/chains.log)"
structure=$status

# cell models for the masters in use, and the file list
python3 scripts/cell_models.py "$work/masters.txt" "$work/cells.v" || fail no_models "no cell models"
{
  echo "$work/cells.v"
  for model in tb/models/*.v; do echo "$root/$model"; done
  echo "$netlist"
  echo "$root/tb/scan/scan_shift_tb.sv"
} > "$work/files.f"

status=0
$SIM -f "$work/files.f" --top scan_shift_tb $(cat "$work/plusargs.txt") > "$work/sim.log" 2>&1 || status=$?
grep '^CHECK scan_shift\.' "$work/sim.log" || true
passed="$(grep -c '^CHECK scan_shift\..* PASS$' "$work/sim.log" || true)"
if [ "$status" -ne 0 ] || [ "$passed" -ne "$chains" ] || [ "$structure" -ne 0 ]; then
  tail -5 "$work/sim.log" >&2
  echo "CHECKS FAIL simulator exit $status, $passed of $chains chains shifted, netlist structure exit $structure"
  exit 1
fi
echo "CHECKS PASS $chains chains shifted"
