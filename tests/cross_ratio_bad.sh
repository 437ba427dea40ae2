#!/usr/bin/env bash
# Usage: tests/cross_ratio_bad.sh SS_TABLE FF_TABLE
# Writes the cross-ratio report from copies of the path lists with a path out of clk_out, with no
# path from clk_core to clk_out, with a cut line and without the fast corner, and expects each to fail.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
slow="$1"
fast="$2"

work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

printf 'clk_out\tclk_bb\tss\tsetup\tu_output_lanes.lane_valid\tu_axi_regs.rdata_q\tu_output_lanes.lane_valid[0]$_SDFF_PP0_/QN\tu_axi_regs.rdata_q[0]$_SDFF_PP0_/D\t812.0\n' \
  | cat "$slow" - > "$work/out_path.tsv"
grep -v "^clk_core	clk_out	" "$slow" > "$work/no_results.tsv"
head -c $(($(stat -c %s "$slow") / 2)) "$slow" > "$work/cut.tsv"

missed=0
for case in "out_path.tsv $fast" "no_results.tsv $fast" "cut.tsv $fast" "$slow"; do
  read -r -a tables <<< "$case"
  first="${tables[0]}"
  [ -f "$first" ] || first="$work/$first"
  if python3 "$root/scripts/cross_ratio.py" "$work/report.txt" "$first" "${tables[@]:1}" > "$work/run.log" 2>&1; then
    echo "missed: the report was written from $case" >&2
    missed=$((missed + 1))
  else
    echo "caught: $(basename "$first") ${tables[*]:1}: $(tail -n 1 "$work/run.log")"
  fi
done
if [ "$missed" -ne 0 ]; then
  echo "cross_ratio_bad: $missed bad path lists gave a report" >&2
  exit 1
fi
echo "cross_ratio_bad: every bad path list failed"
