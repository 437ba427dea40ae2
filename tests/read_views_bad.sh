#!/usr/bin/env bash
# Usage: tests/read_views_bad.sh VIEWS_DIR
# Reads copies of the views in which one file is cut short, and one whose shift constraints leave a
# register unclocked, and expects each reading to fail.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
views="$(realpath "$1")"
top="${TOP:-copper_dfe}"

work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# a cut inside a record, and cuts at a line end, which leave a file that parses
cut_bytes() { head -c $(($(stat -c %s "$1") / 2)) "$1"; }
cut_lines() { head -n $(($(wc -l < "$1") * 2 / 3)) "$1"; }

missed=0
for case in "${top}_ss.spef bytes" "${top}_ff.spef lines" "${top}_func_ss.sdc lines" "${top}_abstract_ff.sdc lines" "${top}.v lines" \
  "${top}_ff.lib bytes" "${top}.lef lines" "${top}.gds bytes"; do
  read -r file how <<< "$case"
  copy="$work/${file}_$how"
  mkdir -p "$copy"
  for view in "$views"/*; do
    ln -s "$view" "$copy/"
  done
  rm "$copy/$file"
  "cut_$how" "$views/$file" > "$copy/$file"
  if (cd "$root" && scripts/read_views.sh "$copy" "$copy.log") > /dev/null 2>&1; then
    echo "missed: $file cut at $how still reads" >&2
    missed=$((missed + 1))
  else
    echo "caught: $file cut at $how: $(grep -m1 '^READ FAIL' "$copy.log")"
  fi
done
# a register clock held at 0 in shift, beside the SRAM clocks that the views hold there on purpose
copy="$work/unclocked_register"
mkdir -p "$copy"
for view in "$views"/*; do
  ln -s "$view" "$copy/"
done
rm "$copy/${top}_shift_ss.sdc"
{ cat "$views/${top}_shift_ss.sdc"; echo 'set_case_analysis 0 [get_pins {u_clock_reset.core_reset_q$_DFF_P_/CLK}]'; } \
  > "$copy/${top}_shift_ss.sdc"
if (cd "$root" && scripts/read_views.sh "$copy" "$copy.log") > /dev/null 2>&1; then
  echo "missed: a register unclocked in shift still reads" >&2
  missed=$((missed + 1))
else
  echo "caught: a register unclocked in shift: $(grep -m1 'unconstrained endpoints that carry no clock' "$copy.log")"
fi

if [ "$missed" -ne 0 ]; then
  echo "read_views_bad: $missed cut views read" >&2
  exit 1
fi
echo "read_views_bad: every cut view failed to read"
