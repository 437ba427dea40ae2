#!/usr/bin/env bash
# Usage: tools/rtl_equivalence.sh [WORK_DIR]
# Proves the RTL of CANDIDATE_FILES equal to that of GOLDEN_FILES, with the clock gates read as
# enables: register by register, or with RTL_EQUIVALENCE_FORM=memory_test_idle from a reset with
# the memory test idle. TOP, MACROS and PLATFORM_DIR come from make; only exit 0 is a pass.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(readlink -m "${1:-${BUILD_DIR:-$root/build}/rtl_equivalence}")"
reference_tool="${SYNTH:-gatesyn}"
checker="${EQUIV:-eqcheck}"
platform="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
top="${TOP:-copper_dfe}"
macros="${MACROS:-fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46}"
budget="${EQUIV_BUDGET_S:-900}"
threads="${EQUIV_THREADS:-3}"
form="${RTL_EQUIVALENCE_FORM:-register_by_register}"

fail() {
  echo "CHECK rtl_equivalence $1 FAIL"
  echo "rtl_equivalence: $2" >&2
  exit 1
}

cd "$root"
[ -n "${GOLDEN_FILES:-}" ] || fail no_rtl "GOLDEN_FILES is not set"
[ -n "${CANDIDATE_FILES:-}" ] || fail no_rtl "CANDIDATE_FILES is not set"
for file in $GOLDEN_FILES $CANDIDATE_FILES; do
  [ -f "$file" ] || fail no_rtl "no RTL file $file"
done
command -v "$reference_tool" > /dev/null || fail no_tool "$reference_tool is not installed"
command -v "$checker" > /dev/null || fail no_tool "$checker is not installed"
case "$form" in
  register_by_register | memory_test_idle) ;;
  *) fail no_form "RTL_EQUIVALENCE_FORM is $form, not register_by_register or memory_test_idle" ;;
esac

# eqcheck refuses inputs in its working folder and paths through a link, so the inputs go one
# folder below a resolved work folder
rm -rf "$work"
mkdir -p "$work/in/lib"

# slow corner libraries, as synthesis reads them, unpacked; the kit cells of the RTL, the
# clock gates among them, are library cells in every design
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

# the memories are black boxes, compared at their pins
boxes=()
for macro in $macros; do
  [ -f "$platform/lib/NLDM/$macro.lib" ] || fail no_library "no library for $macro"
  cp "$platform/lib/NLDM/$macro.lib" "$work/in/lib/$macro.lib"
  libs+=("in/lib/$macro.lib")
  boxes+=(--blackbox "$macro")
done
lib_options=()
lib_paths=""
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$work/$lib")
  lib_paths="$lib_paths $work/$lib"
done

# each release twice: a reference of its RTL, and the same RTL as generic gates. eqcheck takes
# a reference only as golden (a candidate with word cells is refused for their parameters),
# so the releases are compared as gates, and each gate-level copy is proved against its own
# reference
for design in golden candidate; do
  if [ "$design" = golden ]; then files="$GOLDEN_FILES"; else files="$CANDIDATE_FILES"; fi

  # shellcheck disable=SC2086
  "$reference_tool" ref --top "$top" "${lib_options[@]}" "${boxes[@]}" --threads "$threads" \
    --findings "$work/in/$design.findings" -o "$work/in/$design.ref.v" $files > "$work/$design.ref.log" 2>&1 \
    || { tail -20 "$work/$design.ref.log" >&2; fail no_reference "the $design reference could not be written (see $work/$design.ref.log)"; }
  [ -s "$work/in/$design.ref.v" ] || fail no_reference "no $design reference in $work/in"

  GATES_TOP="$top" GATES_FILES="$files" GATES_LIBS="$lib_paths" GATES_THREADS="$threads" \
    GATES_OUT="$work/in/$design.raw.gates.v" \
    "$reference_tool" "$root/tools/rtl_gates.tcl" > "$work/$design.gates.log" 2>&1 \
    || { tail -20 "$work/$design.gates.log" >&2; fail no_gates "the $design RTL could not be written as gates (see $work/$design.gates.log)"; }
  [ -s "$work/in/$design.raw.gates.v" ] || fail no_gates "no $design gates in $work/in"
done

# eqcheck reads a clock gate as an enable of flip-flops only, and compares a macro's clock pin
# as a signal, so a gated macro is rewritten: its clock pin takes the gate's input clock, and
# ce_in takes ce_in and the gate's enable (ENA or SE). This takes an edge with ce_in low to
# change nothing that the design reads, where the bench's macro models make rd_out unknown.
# The gate before the pin stays, unread. Both designs are written anew this way, and their
# flip-flops renamed.
for design in golden candidate; do
  python3 - "$work/in/$design.raw.gates.v" "$work/in/$design.gates.v" "$macros" > "$work/$design.macro_gates.txt" <<'EOF' \
    || fail gate_level_copy "the $design gates could not be prepared for the comparison of the releases"
import re
import sys

source, target, macros = sys.argv[1], sys.argv[2], sys.argv[3].split()
text = open(source).read()
pin = re.compile(r"\.(\w+)\(([^()]*)\)")


def connections(body):
    # an escaped name ends at a blank, which has to stay where the name is used again
    found = {}
    for name, net in pin.findall(body):
        net = net.strip()
        found[name] = net + " " if net.startswith("\\") else net
    return found


cells = "|".join(re.escape(macro) for macro in macros)


def rewrite(module):
    # the gates and macros of one module of the text, which keeps repeated modules apart
    name = re.match(r"module\s+([^\s(]+)", module).group(1)
    gates = {}
    for match in re.finditer(r"^  (ICG\w+) +(\S+) +\((.*?)\n  \);\n", module, re.M | re.S):
        pins = connections(match.group(3))
        if not {"GCLK", "CLK", "ENA", "SE"} <= pins.keys():
            sys.exit("clock gate %s without the pins GCLK, CLK, ENA and SE" % match.group(2))
        gates[pins["GCLK"]] = pins

    wires = []
    logic = []

    def rewire(match):
        cell, instance, body = match.groups()
        pins = connections(body)
        gate = gates.get(pins.get("clk"))
        if gate is None:
            return match.group(0)
        if "ce_in" not in pins:
            sys.exit("gated macro %s without a ce_in pin" % instance)
        index = len(logic)
        opened = "_macro_gate_open_%d_" % index
        enable = "_macro_gate_ce_%d_" % index
        wires.append("  wire %s;\n  wire %s;\n" % (opened, enable))
        logic.append("  \\$_OR_  _macro_gate_or_%d_ (\n    .A(%s),\n    .B(%s),\n    .Y(%s)\n  );\n"
                     "  \\$_AND_  _macro_gate_and_%d_ (\n    .A(%s),\n    .B(%s),\n    .Y(%s)\n  );\n"
                     % (index, gate["ENA"], gate["SE"], opened, index, pins["ce_in"], opened, enable))
        body = re.sub(r"\.clk\([^()]*\)", ".clk(%s)" % gate["CLK"], body, count=1)
        body = re.sub(r"\.ce_in\([^()]*\)", ".ce_in(%s)" % enable, body, count=1)
        print("%s: %s %s" % (name, cell, instance.lstrip("\\")))
        return "  %s %s  (%s\n  );\n" % (cell, instance, body)

    module = re.sub(r"^  (%s) +(\S+) +\((.*?)\n  \);\n" % cells, rewire, module, flags=re.M | re.S)
    if not logic:
        return module

    # the new wires are declared ahead of every use, the new gates at the end
    first_wire = module.index("\n  wire ") + 1
    module = module[:first_wire] + "".join(wires) + module[first_wire:]
    end = module.rindex("endmodule")
    return module[:end] + "".join(logic) + module[end:]


parts = re.split(r"(?m)^(?=module )", text)
text = "".join(rewrite(part) if part.startswith("module ") else part for part in parts)

# a flip-flop is named by its register and its kind of cell, and a gated register loses its
# enable pin, so the kind goes from the name and registers pair by their names alone
text = re.sub(r"^(  \\\$_\w+_  \\?\S+)\$_\w+_ ", r"\1$reg ", text, flags=re.M)
open(target, "w").write(text)
EOF
  echo "NOTE $design: $(grep -c . "$work/$design.macro_gates.txt" || true) gated macro instances of the gate-level text read as enables of ce_in"
done

# both clock ports tick, and the clocks reach the registers through the kit's and-or mux cells
# and the divider flip-flops. With the control rule on, eqcheck gave no answer on any step, so
# the rule is off and pulses on clocks and resets are left to sign-off's timing checks.
lib_list="$(printf "'%s', " "${libs[@]}")"
write_job() {
  local step="$1" golden="$2" candidate="$3"
  shift 3
  {
    echo "input_paths:"
    echo "  - ['in/$golden', 'in/${golden%%.*}.ref.v.boxes']"
    echo "  - ['in/$candidate', 'in/${candidate%%.*}.ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${lib_list%, }]"
    echo "golden_x: free"
    echo "fine_cells: both"
    echo "clock: [clk_core, scan_clk]"
    echo "control_rule: off"
    printf '%s\n' "$@"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: $step.report.json"
    echo "log_file: $step.log"
  } > "$work/$step.yaml"
}

# each reference against its own gates, the gates as cells, and then the releases' gates
# against each other, the candidate's gates as enables
write_job golden_gates golden.ref.v golden.raw.gates.v "registers: paired" "coarse_cells: true" "clock_gates: as_cells"
write_job candidate_gates candidate.ref.v candidate.raw.gates.v "registers: paired" "coarse_cells: true" \
  "clock_gates: as_cells"
steps="golden_gates candidate_gates"
declare -A expected
if [ "$form" = register_by_register ]; then
  write_job gating golden.gates.v candidate.gates.v "registers: paired" "clock_gates: as_enables" \
    "constants: {scan_en: 0, test_mode: 0}"
  steps="$steps gating"
else
  # MBIST_CTRL and MBIST_STATUS answer OKAY where the older release answers SLVERR, so each view
  # holds one address bit of each channel that keeps every access off them: bit 6 at 0, which
  # also leaves out the coefficient words 8 to 15 and 24 to 31, or bit 10 at 1, which leaves
  # only the coefficient window
  views="registers:axi_awaddr[6]=0,axi_araddr[6]=0
coefficient_writes:axi_awaddr[10]=1,axi_araddr[6]=0
coefficient_reads:axi_awaddr[6]=0,axi_araddr[10]=1
coefficient_window:axi_awaddr[10]=1,axi_araddr[10]=1"

  # The memory test registers have no partner, so the releases are compared from a reset with
  # registers free. The reset is taken in test mode, where scan_clk clocks every domain, because
  # a functional reset stops clk_bb and leaves u_mbist_bb unset until the first clk_bb edge after
  # rst_n rises. test_mode is free after the reset. The relation lines state that the memory
  # test stays idle, and the checker proves them; without them it found no relation.
  mkdir -p "$work/in/hints"
  cp "$root/tools/rtl_equivalence_idle.lec" "$work/in/hints/hints.lec"
  while read -r view; do
    held="scan_en: 0"
    claim="scan_en=0"
    IFS=, read -r -a bits <<< "${view#*:}"
    for bit in "${bits[@]}"; do
      held="$held, '${bit%=*}': ${bit#*=}"
      claim="$claim, $bit"
    done
    write_job "idle_${view%%:*}" golden.gates.v candidate.gates.v "registers: free" "mode: reset" \
      "reset: {rst_n: 0, test_mode: 1}" "reset_cycles: 8" "settle_on: each_clock" "hints: [in/hints]" \
      "clock_gates: as_enables" "constants: {$held}"
    expected["idle_${view%%:*}"]="inputs held at constants: $claim;"
    steps="$steps idle_${view%%:*}"
  done <<< "$views"
fi

status=0
for step in $steps; do
  result=0
  start=$(date +%s)
  (cd "$work" && "$checker" --config "$step.yaml") > "$work/$step.out" 2>&1 || result=$?
  verdict="$(grep -m1 'Verdict:' "$work/$step.out" | sed 's/^.*\] //' || true)"
  if [ -n "$verdict" ]; then echo "$verdict"; else tail -5 "$work/$step.out"; fi
  echo "rtl_equivalence: $step took $(( $(date +%s) - start )) s"

  # a pass has to be the strict claim, register by register, or the claim from the reset with
  # the view's inputs held
  if [ -z "${expected[$step]:-}" ]; then
    if [ "$result" -eq 0 ] && ! [[ "$verdict" == "Verdict: EQUIVALENT "*"register by register"* ]]; then
      result=unparsed
    fi
  else
    hints="$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("hints", ""))' \
      "$work/$step.report.json" 2> /dev/null || true)"
    if [[ "$hints" == "not taken"* ]]; then echo "NOTE $step relation lines ${hints:0:200}"; fi
    if [ "$result" -eq 0 ] && ! { [[ "$verdict" == "Verdict: EQUIVALENT "*"certificate of mode reset, "* ]] \
        && [[ "$verdict" == *"${expected[$step]}"* ]] && [[ "$verdict" == *"rst_n=0, test_mode=1, all at once"* ]]; }; then
      result=unparsed
    fi
  fi
  case "$result" in
    0) echo "CHECK rtl_equivalence $step proved PASS" ;;
    1) echo "CHECK rtl_equivalence $step not_equivalent FAIL"; status=1 ;;
    2) echo "CHECK rtl_equivalence $step no_answer FAIL"; status=1 ;;
    unparsed) echo "CHECK rtl_equivalence $step unparsed FAIL"; status=1 ;;
    *) echo "CHECK rtl_equivalence $step refused_$result FAIL"; status=1 ;;
  esac
done

if [ "$status" -eq 0 ]; then
  echo "CHECKS PASS rtl_equivalence"
else
  echo "CHECKS FAIL rtl_equivalence (see $work/*.out)"
fi
exit "$status"
