#!/usr/bin/env bash
# Usage: tools/eco_equivalence.sh ECO_NETLIST.v SYNTH_NETLIST.v [WORK_DIR]
# Proves the netlist of an ECO equal to the synthesized patched RTL with eqcheck, register by
# register from the first frame, in functional mode. Only exit 0 is a pass.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
candidate="$(readlink -f "${1:-}")"
golden="$(readlink -f "${2:-}")"
work="$(readlink -m "${3:-${BUILD_DIR:-$root/build}/pilot_power/equivalence}")"
checker="${EQUIV:-eqcheck}"
platform="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
top="${TOP:-copper_dfe}"
macros="${MACROS:-fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46}"
budget="${EQUIV_BUDGET_S:-1800}"
threads="${EQUIV_THREADS:-4}"

fail() {
  echo "CHECK eco_equivalence $1 FAIL"
  echo "eco_equivalence: $2" >&2
  exit 1
}

[ -f "$candidate" ] || fail no_netlist "no ECO netlist at ${1:-(none given)}"
[ -f "$golden" ] || fail no_netlist "no synthesized netlist at ${2:-(none given)}"
command -v "$checker" > /dev/null || fail no_tool "$checker is not installed"

# eqcheck refuses inputs in its working folder and paths through a link
rm -rf "$work"
mkdir -p "$work/in/lib"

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
for macro in $macros; do
  [ -f "$platform/lib/NLDM/$macro.lib" ] || fail no_library "no library for $macro"
  cp "$platform/lib/NLDM/$macro.lib" "$work/in/lib/$macro.lib"
  libs+=("in/lib/$macro.lib")
done

# scan_out is tied low in the RTL and driven by the chains in the layout, so it leaves both
# port lists and stays as an inner wire. In functional mode a lockup latch feeds only scan
# inputs that scan_en = 0 deselects; it has no partner in the synthesized netlist, which the
# register-by-register claim refuses, so the copy replaces it by a buffer.
python3 - "$golden" "$work/in/golden.v" "$candidate" "$work/in/candidate.v" "$top" <<'EOF' \
  || fail netlist_copy "the netlists could not be prepared"
import re
import sys

golden, golden_copy, candidate, candidate_copy, top = sys.argv[1:]


def without_scan_out(text, source):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        sys.exit("no module %s in %s" % (top, source))
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("no scan_out port in " + source)
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\]\s*scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("no scan_out declaration in " + source)
    return text


open(golden_copy, "w").write(without_scan_out(open(golden).read(), golden))
text = without_scan_out(open(candidate).read(), candidate)
text, latches = re.subn(r"DLLx1_ASAP7_75t_\w+ (scan_lockup_\d+) \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);",
                        r"BUFx2_ASAP7_75t_R \1 (.A(\2), .Y(\3));", text)
if latches == 0 or "DLLx1" in text:
    sys.exit("the lockup latches of %s were not all found" % candidate)
open(candidate_copy, "w").write(text)
print("eco_equivalence: %d lockup latches taken as buffers" % latches)
EOF

lib_list="$(printf "'%s', " "${libs[@]}")"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: strict
registers: paired
clock: [clk_core, scan_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: check.log
EOF

status=0
(cd "$work" && "$checker" --config job.yaml) > "$work/check.out" 2>&1 || status=$?
grep -m1 'Verdict:' "$work/check.out" || tail -5 "$work/check.out"
case "$status" in
  0) echo "CHECK eco_equivalence proved PASS" ;;
  1) fail not_equivalent "the ECO netlist differs from the synthesized netlist (see $work/check.out)" ;;
  2) fail no_answer "no answer within the budget of $budget s (see $work/check.out)" ;;
  *) fail "refused_$status" "the check did not run to an answer, exit $status (see $work/check.out)" ;;
esac
