#!/usr/bin/env bash
# Usage: tests/mbist_faults_bad.sh
# Runs the memory BIST fault benches on three bad inputs and expects each to fail: fault models
# with a stuck cell against the locked models, a stuck-at 0 in the carrier 0 coefficients (case
# 101) checked as a clean run, and an inversion coupling in the carrier 1 history (case 167)
# checked against the next SRAM's fail bit. Run from make unit_mbist_faults_bad, which sets SIM,
# FAULT_SRAM_MODELS, LOCKED_MODELS and MBIST_FAULTS_SOURCES.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
if [ -z "${SIM:-}" ] || [ -z "${FAULT_SRAM_MODELS:-}" ] || [ -z "${MBIST_FAULTS_SOURCES:-}" ]; then
  echo "mbist_faults_bad: SIM, FAULT_SRAM_MODELS and MBIST_FAULTS_SOURCES must be set" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/mbist_faults_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT
cd "$root"

# name, bench, plusargs, a line that the log must hold
cases=(
  "models_stuck|match|+inject|^fault_sram_match_tb: fakeram_32x46 [0-9]+ edges compared, [1-9][0-9]* differ$"
  "coeffs0_as_clean|faults|+first_case=101 +last_case=101 +expect_clean|^ERROR .*: case 101: MBIST_STATUS 0020[0-9a-f]{3}2, expected 00000002$"
  "history1_next_bit|faults|+first_case=167 +last_case=167 +expect_offset=1|^ERROR .*: case 167: MBIST_STATUS 01000002, expected 00010002$"
)

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name bench plusargs expected <<< "$entry"
  status=0
  # shellcheck disable=SC2086
  if [ "$bench" = match ]; then
    BENCH_LOG_DIR="$work" scripts/run_bench.sh "$name" '^fault_sram_match_tb PASS$' $FAULT_SRAM_MODELS \
      $LOCKED_MODELS tb/unit/fault_sram_match_tb.sv --top fault_sram_match_tb $plusargs \
      > "$work/$name.result" 2>&1 || status=$?
    verdict='^fault_sram_match_tb FAIL$'
  else
    BENCH_LOG_DIR="$work" scripts/run_bench.sh "$name" '^mbist_faults_tb PASS$' $MBIST_FAULTS_SOURCES \
      tb/unit/mbist_faults_tb.sv --top mbist_faults_tb $plusargs > "$work/$name.result" 2>&1 || status=$?
    verdict='^mbist_faults_tb FAIL$'
  fi
  if [ "$status" -ne 0 ] && grep -Eq "$verdict" "$work/$name.log" && grep -Eq "$expected" "$work/$name.log"; then
    echo "caught $name: $(grep -Em1 "$expected" "$work/$name.log")"
  else
    tail -5 "$work/$name.log" >&2
    echo "missed $name (exit $status)"
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "mbist_faults_bad: $missed of ${#cases[@]} bad inputs passed the check or failed for another reason" >&2
  exit 1
fi
echo "mbist_faults_bad: all ${#cases[@]} bad inputs failed the check"
