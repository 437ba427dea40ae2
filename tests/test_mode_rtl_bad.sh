#!/usr/bin/env bash
# Usage: tests/test_mode_rtl_bad.sh
# Runs the extra bench's test_mode_coefficients run on release 2.0's RTL and on a copy of the RTL
# whose macro gates take the access decode alone, and passes only when the run fails on both with
# SRAM clock edges in test mode and coefficient words lost through it, after every word read back
# before test mode. Run from make test_mode_rtl_bad, which sets SIM, RTL_FILES, GOLDEN_FILES,
# BENCH_MODELS and BENCH_FILES.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
for name in SIM RTL_FILES GOLDEN_FILES BENCH_MODELS BENCH_FILES; do
  if [ -z "${!name:-}" ]; then
    echo "test_mode_rtl_bad: $name must be set" >&2
    exit 2
  fi
done

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/test_mode_rtl_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT
cd "$root"

# the mutant: the macro gate without its test_mode term
mutant=()
for file in $RTL_FILES; do
  if [ "$(basename "$file")" = macro_clock_gate.sv ]; then
    sed -E 's/^(\s*assign gate_enable = )enable & ~test_mode;/\1enable;/' "$file" > "$work/macro_clock_gate.sv"
    if cmp -s "$file" "$work/macro_clock_gate.sv" \
        || [ "$(grep -c '^\s*assign gate_enable = enable;' "$work/macro_clock_gate.sv")" -ne 1 ]; then
      echo "test_mode_rtl_bad: no line 'assign gate_enable = enable & ~test_mode;' in $file" >&2
      exit 1
    fi
    mutant+=("$work/macro_clock_gate.sv")
  else
    mutant+=("$file")
  fi
done
if [ ! -f "$work/macro_clock_gate.sv" ]; then
  echo "test_mode_rtl_bad: no macro_clock_gate.sv in RTL_FILES" >&2
  exit 1
fi

# lines that each failing run must hold
expected=(
  '^test_mode_coefficients: before test mode: 0 of 64 words lost$'
  '^ERROR .*: [1-9][0-9]* rising edges at the SRAM clocks in test mode$'
  '^ERROR .*: [1-9][0-9]* words lost through test mode$'
  '^BENCH FAIL$'
)

missed=0
for name in release_2_0 gate_without_test_mode; do
  if [ "$name" = release_2_0 ]; then
    read -r -a sources <<< "$GOLDEN_FILES"
  else
    sources=("${mutant[@]}")
  fi
  status=0
  # shellcheck disable=SC2086
  BENCH_LOG_DIR="$work" scripts/run_bench.sh "$name" '^BENCH PASS$' "${sources[@]}" $BENCH_MODELS $BENCH_FILES \
    --top copper_dfe_extra_tb +define+SRAM_PROBES +test=test_mode_coefficients > "$work/$name.result" 2>&1 || status=$?
  log="$work/$name.log"
  absent=""
  for line in "${expected[@]}"; do
    grep -Eq "$line" "$log" 2>/dev/null || absent="$absent '$line'"
  done
  if [ "$status" -ne 0 ] && [ -z "$absent" ]; then
    echo "caught $name: $(grep -E "${expected[1]}" "$log" | sed 's/^ERROR [^:]*: //');" \
      "$(grep -E "${expected[2]}" "$log" | sed 's/^ERROR [^:]*: //')"
    grep -E '^test_mode_coefficients: .*(rising edges: test mode [1-9]|writes at the)' "$log" | sed "s/^/$name: /"
  else
    cat "$work/$name.result" >&2
    echo "missed $name (exit $status), without:$absent"
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "test_mode_rtl_bad: $missed of 2 bad inputs not failed as expected" >&2
  exit 1
fi
echo "test_mode_rtl_bad: the run failed on release 2.0's RTL and on macro gates without the test_mode term, as it must"
