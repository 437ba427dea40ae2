#!/usr/bin/env bash
# Usage: tests/rtl_equivalence_idle_bad.sh [WORK_DIR]
# Makes one change in each copy of the candidate RTL and expects the proof from the reset with the
# memory test idle to find it, while each gate-level copy still matches its own RTL. Run from make
# rtl_equivalence_2_1_bad, which sets GOLDEN_FILES.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(readlink -m "${1:-${BUILD_DIR:-$root/build}/rtl_equivalence_idle_bad}")"
if [ -z "${CANDIDATE_FILES:-}" ]; then
  echo "rtl_equivalence_idle_bad: CANDIDATE_FILES is not set" >&2
  exit 2
fi
rm -rf "$work"
cd "$root"

# NAME FILE FULL SHORT: the candidate RTL with the text FULL of FILE, which has to be there
# once, replaced by SHORT, and the proof on it
missed=0
mutant() {
  local name="$1" edited_file="$2" full="$3" short="$4"
  local folder="$work/$name" copies="" edited="" status=0
  mkdir -p "$folder/rtl"
  for file in $CANDIDATE_FILES; do
    local copy="$folder/rtl/$(basename "$file")"
    if [ -e "$copy" ]; then
      echo "rtl_equivalence_idle_bad: two candidate files are named $(basename "$file")" >&2
      exit 2
    fi
    cp "$file" "$copy"
    copies="$copies $copy"
    if [ "$(basename "$file")" = "$edited_file" ]; then
      edited="$copy"
    fi
  done
  if [ -z "$edited" ]; then
    echo "rtl_equivalence_idle_bad: no $edited_file among the candidate files" >&2
    exit 2
  fi

  python3 - "$edited" "$full" "$short" <<'EOF' || exit 2
import sys

path, full, short = sys.argv[1:]
text = open(path).read()
if text.count(full) != 1:
    sys.exit("rtl_equivalence_idle_bad: '%s' is in %s %d times, not once" % (full, path, text.count(full)))
open(path, "w").write(text.replace(full, short))
EOF
  echo "$name: $edited_file: $short"

  CANDIDATE_FILES="$copies" RTL_EQUIVALENCE_FORM=memory_test_idle "$root/tools/rtl_equivalence.sh" \
    "$folder/check" > "$folder/result.txt" 2>&1 || status=$?
  grep '^CHECK rtl_equivalence' "$folder/result.txt" | sed "s/^/$name: /" || true
  if [ "$status" -ne 0 ] \
      && grep -q '^CHECK rtl_equivalence golden_gates proved PASS$' "$folder/result.txt" \
      && grep -q '^CHECK rtl_equivalence candidate_gates proved PASS$' "$folder/result.txt" \
      && grep -q '^CHECK rtl_equivalence idle_[a-z_]* not_equivalent FAIL$' "$folder/result.txt"; then
    echo "$name: the change was found"
  else
    echo "$name: the change was not shown different (exit $status, see $folder/result.txt)" >&2
    missed=1
  fi
}

# a collar that drops bit 0 of the functional write data while it does not own its SRAM
mutant collar_data mbist_collar.sv \
  'assign write_data_out = owned ? pattern : write_data_in;' \
  'assign write_data_out = owned ? pattern : {write_data_in[WIDTH-1:1], 1'"'"'b0};'

# coefficient accesses and COEF_SEL writes refused with SLVERR while no run is under way
mutant idle_refusal axi_regs.sv \
  'assign write_refused = mbist_busy & (' \
  'assign write_refused = ('

# a controller that leaves its reset owning every SRAM
mutant reset_owned mbist_controller.sv \
  "      done <= 1'b0;
      owned <= '0;" \
  "      done <= 1'b0;
      owned <= '1;"

# a window that takes the live length, as release 2.1 does. The difference needs a handover and a
# LOOP_CONFIG write inside a window, thousands of cycles from the reset, and the proof ends it
# without an answer, so this test fails on it (a listed miss).
mutant live_window pilot_loop.sv \
  "  assign current_window = window_count == 5'd0 ? window : window_length;" \
  "  assign current_window = window;"

# the history memory's enable without its read access: history_we is the write term of history_ce.
# This change shows only deep in the datapath, and the proof ends it without an answer, which
# fails the proof but shows no difference, so this test fails on it (a listed miss).
mutant history_read carrier_decimator.sv \
  '    .ce                (history_ce),' \
  '    .ce                (history_we),'

if [ "$missed" -ne 0 ]; then
  echo "rtl_equivalence_idle_bad: FAIL"
  exit 1
fi
echo "rtl_equivalence_idle_bad: PASS, every change was found"
