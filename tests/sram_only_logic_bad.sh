#!/usr/bin/env bash
# Usage: tests/sram_only_logic_bad.sh
# Runs sram_only_logic.tcl on the hand-written netlists in tests/sram_only_logic: the bad one must
# fail with its four cells named, the good one must pass, and netlists that the check cannot read
# must fail as such.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
runner="${PNR:?PNR must name the place and route command of tools/tools.mk} ${PNR_FLAGS:--no_init -exit}"
cases="$root/tests/sram_only_logic"

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/sram_only_logic_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT

# run CASE NETLIST [VARIABLE=VALUE ...], leaving the exit status in status and the CHECK line in line
run() {
  local case="$1" netlist="$2"
  shift 2
  status=0
  (cd "$root" && env TOP=sram_only_case SRAM_ONLY_SRAMS=1 SRAM_ONLY_MAX=0 "$@" SRAM_ONLY_NETLIST="$netlist" \
    SRAM_ONLY_REPORT="$work/$case.txt" $runner tools/sram_only_logic.tcl) > "$work/$case.log" 2>&1 || status=$?
  line="$(grep -E '^CHECK sram_only_logic' "$work/$case.log" || true)"
}

fail() {
  echo "sram_only_logic_bad: $1 gave exit $status, ${line:-no CHECK line}" >&2
  exit 1
}

# the four cells of the bad netlist, and nothing else
run bad "$cases/bad.v"
[ "$status" -eq 1 ] && [ "$line" = "CHECK sram_only_logic 4 0 FAIL" ] || fail bad
listed="$(sed -n '/^# first 20 cells/,/^$/p' "$work/bad.txt" | awk -F'\t' 'NR > 2 && NF == 3 {print $1}' | paste -sd' ')"
expected="u_address u_data u_write u_write_buffer"
if [ "$listed" != "$expected" ]; then
  echo "sram_only_logic_bad: bad listed '$listed', expected '$expected'" >&2
  exit 1
fi
echo "caught: $line ($listed)"

# the limit is a maximum, not a target
run bad_at_limit "$cases/bad.v" SRAM_ONLY_MAX=4
[ "$status" -eq 0 ] && [ "$line" = "CHECK sram_only_logic 4 4 PASS" ] || fail bad_at_limit
echo "passed: $line"

run good "$cases/good.v"
[ "$status" -eq 0 ] && [ "$line" = "CHECK sram_only_logic 0 0 PASS" ] || fail good
echo "passed: $line"

# expect_input_failure CASE NETLIST REASON [VARIABLE=VALUE ...]
expect_input_failure() {
  local case="$1" netlist="$2" reason="$3"
  shift 3
  run "$case" "$netlist" "$@"
  [ "$status" -eq 2 ] && [[ "$line" == "CHECK sram_only_logic_input $reason"*" FAIL" ]] || fail "$case"
  echo "caught: $line"
}

perl -pe 's/\.A\(write\)/.A(write_enable)/' "$cases/bad.v" > "$work/loop.v"
perl -pe 's/XOR2x1_ASAP7_75t_R u_data/XOR9x1_ASAP7_75t_R u_data/' "$cases/bad.v" > "$work/unknown_cell.v"
expect_input_failure nine_srams "$cases/good.v" "srams_found 1 expected 9" SRAM_ONLY_SRAMS=9
expect_input_failure loop "$work/loop.v" combinational_loop
expect_input_failure unknown_cell "$work/unknown_cell.v" not_linked
expect_input_failure missing "$work/missing.v" no_netlist
echo "sram_only_logic_bad: the bad netlist failed with its four cells, the good one passed, and four unreadable inputs failed"
