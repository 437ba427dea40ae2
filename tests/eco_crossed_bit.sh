#!/usr/bin/env bash
# Usage: tests/eco_crossed_bit.sh (from make eco_equiv_bad, after the ECO has been built)
# Runs a copy of the ECO stage in which read data bit 3 takes power bit 4, and expects the
# sign-off command's equivalence check and its stand-in to fail on the netlist that it makes.
set -euo pipefail

build="${BUILD_DIR:-build}"
eco="$build/pilot_power"
work="$eco/crossed_bit"

for file in "$build/12_final.odb" "$eco/1_synth.v" "$eco/design.json" "$eco/final.gds"; do
  if [ ! -f "$file" ]; then
    echo "eco_crossed_bit: $file is missing; build the ECO first" >&2
    exit 2
  fi
done

rm -rf "$work"
mkdir -p "$work"
sed 's/A2 \[lindex $power $bit\]/A2 [lindex $power [expr {$bit == 3 ? 4 : $bit}]]/' \
  flow/eco_pilot_power.tcl > "$work/eco_crossed.tcl"
if cmp -s flow/eco_pilot_power.tcl "$work/eco_crossed.tcl"; then
  echo "eco_crossed_bit: the data connection was not found in flow/eco_pilot_power.tcl" >&2
  exit 2
fi

# the wrong ECO, laid out like the right one
${MAKE:-make} --no-print-directory ECO_DIR="$work" ECO_STAGE="$work/eco_crossed.tcl" -o "$build/12_final.odb" \
  "$work/12_final.odb" > "$work/make.log" 2>&1 || { tail -20 "$work/make.log"; exit 2; }
cp "$eco/1_synth.v" "$eco/design.json" "$eco/final.gds" "$work/"

status=0
${SIGNOFF:-signoff} run signoff/copper_dfe_pilot_power.toml --only equiv -D build="$build" -D eco="$work" \
  --out "$work/signoff" > "$work/signoff.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|ERROR) +equiv|^SIGNOFF" "$work/signoff.log" || true

# the check must fail on the crossed register itself, as a difference and not as an undecided
# point, since the right ECO leaves other points undecided
points="$work/signoff/equiv/points.txt"
if [ ! -f "$points" ]; then
  echo "CHECK eco_crossed_bit FAIL: the equivalence check wrote no points.txt (status $status)"
  exit 1
fi
crossed="$(grep -F 'u_axi_regs.rdata_q[3]' "$points" | grep -v '^undecided' || true)"
command_failed=0
if grep -qE "^FAIL +equiv" "$work/signoff.log" && [ -n "$crossed" ]; then
  echo "$crossed"
  command_failed=1
fi

# the stand-in on the same netlist
stand_in_failed=0
if [ -n "${ECO_EQUIVALENCE:-}" ]; then
  if "$ECO_EQUIVALENCE" "$work/final.v" "$eco/1_synth.v" "$work/equivalence" > "$work/equivalence.log" 2>&1; then
    tail -3 "$work/equivalence.log"
  elif grep -q "not_equivalent FAIL" "$work/equivalence.log"; then
    grep -m1 "Verdict" "$work/equivalence.log" | cut -c1-300 || true
    stand_in_failed=1
  else
    tail -3 "$work/equivalence.log"
  fi
else
  echo "eco_crossed_bit: ECO_EQUIVALENCE is not set, the stand-in was not run" >&2
fi

if [ "$command_failed" = 1 ] && [ "$stand_in_failed" = 1 ]; then
  echo "CHECK eco_crossed_bit PASS: equivalence and its stand-in fail on the crossed bit"
  exit 0
fi
echo "CHECK eco_crossed_bit FAIL: the crossed bit was not found (sign-off check $command_failed, stand-in $stand_in_failed, status $status)"
exit 1
