#!/usr/bin/env bash
# Usage: tests/targets_bad.sh [DEF]
# Runs targets.tcl on a copy of a layout whose RVT cells all became SLVT and whose clock gates drive
# nothing, with a loop latency log over its bound and no timing session, and expects each of those to fail;
# then on a copy whose macro gates open on scan_en, timed in shift without the case on their outputs,
# and on the layout timed in func with the observation gates opened.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
source_def="$(realpath "${1:-$build/final.def}")"
runner="${PNR:-openroad} ${PNR_FLAGS:--no_init -exit}"

if [ ! -f "$source_def" ]; then
  echo "targets_bad: no DEF at $source_def" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/targets_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT

sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' -e 's/( [^ ]* GCLK )//g' "$source_def" > "$work/slvt.def"
if ! grep -q ' GCLK ' "$source_def"; then
  echo "targets_bad: no clock gate output in $source_def to cut" >&2
  exit 2
fi
printf 'FIGURE loop_latency_cycles 120\n' > "$work/loop.log"

status=0
(cd "$root" && env -u SIM BUILD_DIR="$work" TARGETS_DEF="$work/slvt.def" TARGETS_LOOP_LOG="$work/loop.log" \
  TARGETS_MODES=none $runner scripts/targets.tcl) > "$work/run.log" 2>&1 || status=$?

missed=0
for item in slvt_share_pct clock_sinks_off_trees loop_latency_cycles session.func.SS; do
  line="$(grep -F "CHECK $item " "$work/run.log" || true)"
  if [[ "$line" == *" FAIL" ]]; then
    echo "caught: $line"
  else
    echo "missed $item: ${line:-no line}" >&2
    missed=$((missed + 1))
  fi
done
if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "targets_bad: exit $status with $missed items not failing" >&2
  exit 1
fi

# the macro gates opened on scan_en, as release 2.0 had them, and shift constraints without the
# case on their outputs: the SRAMs then take clk_scan, and the held SRAM item must fail
platform="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
macros="${MACROS:-fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_32x46}"
cat > "$work/open_gates.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
foreach macro {$macros} { read_lef $platform/lef/\$macro.lef }
read_def $source_def
set block [ord::get_db_block]
set scan_en [[\$block findBTerm scan_en] getNet]
set opened 0
foreach inst [\$block getInsts] {
    if {![string match ICG* [[\$inst getMaster] getName]]} continue
    set output [[\$inst findITerm GCLK] getNet]
    if {\$output eq "NULL"} continue
    foreach iterm [\$output getITerms] {
        if {[[[\$iterm getInst] getMaster] isBlock]} {
            [\$inst findITerm SE] disconnect
            [\$inst findITerm SE] connect \$scan_en
            incr opened
            break
        }
    }
}
puts "opened \$opened macro gates"
write_def $work/open_gates.def
EOF
$runner "$work/open_gates.tcl" > "$work/open_gates.log" 2>&1 || { cat "$work/open_gates.log" >&2; exit 2; }
grep -q '^opened 9 macro gates$' "$work/open_gates.log" || { cat "$work/open_gates.log" >&2; exit 2; }
grep -v '^set_case_analysis 0 \$macro_gate_outputs' "$root/constraints/copper_dfe_shift.sdc" > "$work/shift.sdc"
if cmp -s "$work/shift.sdc" "$root/constraints/copper_dfe_shift.sdc"; then
  echo "targets_bad: no case on the macro gates' outputs to take out" >&2
  exit 2
fi
sed "s#source constraints/copper_dfe_shift.sdc#source $work/shift.sdc#" "$root/constraints/copper_dfe_shift_layout.sdc" \
  > "$work/shift_layout.sdc"

status=0
(cd "$root" && env -u SIM BUILD_DIR="$work" TARGETS_DEF="$work/open_gates.def" TARGETS_MODES=shift \
  TARGETS_SHIFT_SDC="$work/shift_layout.sdc" TARGETS_PARASITICS=placement TARGETS_LOGS="$work/open_gates" \
  $runner scripts/targets.tcl) > "$work/open_gates_run.log" 2>&1 || status=$?
line="$(grep -F "CHECK srams_held.shift.SS.clk_scan " "$work/open_gates_run.log" || true)"
if [[ "$line" == *" FAIL" ]] && [ "$status" -ne 0 ]; then
  echo "caught: $line"
else
  echo "missed srams_held: ${line:-no line}, exit $status" >&2
  exit 1
fi
# functional constraints that open the observation gates instead of holding them: their registers
# then take the functional clocks, and the held observation item must fail
sed 's/^set_case_analysis 0 \(\[get_pins -of_objects \$observation_gates -filter "name == \)GCLK"\]/set_case_analysis 1 \1ENA"]/' \
  "$root/constraints/copper_dfe_func.sdc" > "$work/func.sdc"
if cmp -s "$work/func.sdc" "$root/constraints/copper_dfe_func.sdc"; then
  echo "targets_bad: no case on the observation gates to change" >&2
  exit 2
fi
status=0
(cd "$root" && env -u SIM BUILD_DIR="$work" TARGETS_DEF="$source_def" TARGETS_MODES=func \
  TARGETS_FUNC_SDC="$work/func.sdc" TARGETS_PARASITICS=placement TARGETS_LOGS="$work/observed" \
  $runner scripts/targets.tcl) > "$work/observed_run.log" 2>&1 || status=$?
line="$(grep -F "CHECK observation_held.func.SS.clk_core " "$work/observed_run.log" || true)"
if [[ "$line" == *" FAIL" ]] && [ "$status" -ne 0 ]; then
  echo "caught: $line"
else
  echo "missed observation_held: ${line:-no line}, exit $status" >&2
  exit 1
fi
echo "targets_bad: every broken input failed"
