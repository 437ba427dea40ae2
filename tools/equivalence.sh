#!/usr/bin/env bash
# Usage: tools/equivalence.sh NETLIST.v [WORK_DIR]
# Proves a placed, scan-stitched netlist equal to the RTL with eqcheck, the reference written by
# gatesyn ref. RTL_FILES, TOP, MACROS and PLATFORM_DIR come from make; only exit 0 is a pass.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
netlist="$(readlink -f "${1:-}")"
work="$(readlink -m "${2:-${BUILD_DIR:-$root/build}/equivalence}")"
reference_tool="${SYNTH:-gatesyn}"
checker="${EQUIV:-eqcheck}"
platform="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
top="${TOP:-copper_dfe}"
macros="${MACROS:-fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46}"
budget="${EQUIV_BUDGET_S:-900}"
stages="$(readlink -m "${EQUIV_STAGES:-${BUILD_DIR:-$root/build}/1_synth_stages}")"
threads="${EQUIV_THREADS:-4}"

fail() {
  echo "CHECK equivalence $1 FAIL"
  echo "equivalence: $2" >&2
  exit 1
}

[ -f "$netlist" ] || fail no_netlist "no netlist at ${1:-(none given)}"
[ -n "${RTL_FILES:-}" ] || fail no_rtl "RTL_FILES is not set"
command -v "$reference_tool" > /dev/null || fail no_tool "$reference_tool is not installed"
command -v "$checker" > /dev/null || fail no_tool "$checker is not installed"

# eqcheck refuses inputs in its working folder and paths through a link, so the inputs go one
# folder below a resolved work folder
rm -rf "$work"
mkdir -p "$work/in/lib"
cd "$root"

# slow corner libraries, as synthesis reads them, unpacked
libs=()
for vt in LVT RVT SLVT; do
  for view in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    source_lib="$platform/lib/NLDM/asap7sc7p5t_$view"
    [ -f "$source_lib" ] || fail no_library "no library $source_lib"
    target="$work/in/lib/asap7sc7p5t_${view%.gz}"
    if [[ "$view" == *.gz ]]; then gzip -dc "$source_lib" > "$target"; else cp "$source_lib" "$target"; fi
    libs+=("in/lib/$(basename "$target")")
  done
done

# the scan outputs exist only in the netlist: off the reference, and off a copy of the netlist,
# where they stay as inner wires
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'EOF' || fail netlist_copy "the scan outputs could not be taken off the netlist"
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port in " + source)
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration in " + source)
open(target, "w").write(text)
EOF

# the memories are black boxes in both designs, compared at their pins; their Liberty views,
# which synthesis read too, give the pins
options=()
for lib in "${libs[@]}"; do options+=(--lib "$work/$lib"); done
for macro in $macros; do
  [ -f "$platform/lib/NLDM/$macro.lib" ] || fail no_library "no library for $macro"
  cp "$platform/lib/NLDM/$macro.lib" "$work/in/lib/$macro.lib"
  libs+=("in/lib/$macro.lib")
  options+=(--lib "$work/in/lib/$macro.lib" --blackbox "$macro")
done
# shellcheck disable=SC2086
"$reference_tool" ref --top "$top" "${options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log" >&2; fail no_reference "the reference could not be written (see $work/ref.log)"; }
[ -s "$work/in/ref.v" ] || fail no_reference "no reference in $work/in"

# the synthesis stages of this netlist guide the search; without them the search for a
# relation between the registers ran out of its budget
[ -f "$stages/ladder.txt" ] || fail no_stages "no synthesis stages at $stages"
cp -r "$stages" "$work/in/stages"

# an x of the RTL may take any value in the netlist only where the findings name one
x_rule=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  x_rule=dont_care
fi

# both clock ports tick, so the clock rule that judges pulses between clocks is off; the
# divided clocks and their crossings are left to sign-off's clock checks
lib_list="$(printf "'%s', " "${libs[@]}")"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v']
  - ['in/netlist.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $x_rule
coarse_cells: true
clock: [clk_core, scan_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: check.log
EOF

status=0
(cd "$work" && "$checker" --config job.yaml) > "$work/check.out" 2>&1 || status=$?
grep -m1 'Verdict:' "$work/check.out" || tail -5 "$work/check.out"
case "$status" in
  0) echo "CHECK equivalence proved PASS" ;;
  1) fail not_equivalent "the netlist differs from the RTL (see $work/check.out)" ;;
  2) fail no_answer "no answer within the budget of $budget s (see $work/check.out)" ;;
  *) fail "refused_$status" "the check did not run to an answer, exit $status (see $work/check.out)" ;;
esac
