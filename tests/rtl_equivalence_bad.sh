#!/usr/bin/env bash
# Usage: tests/rtl_equivalence_bad.sh [WORK_DIR]
# Takes one term out of one clock gate's enable in a copy of the candidate RTL, once for a bank
# and once for a macro, and in a third copy the reset of ack_q, and expects the RTL equivalence
# proof to find each difference between the releases while each gate-level copy still matches
# its own RTL. Run from make rtl_equivalence_bad or rtl_equivalence_1_4_1_bad, which set
# GOLDEN_FILES.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(readlink -m "${1:-${BUILD_DIR:-$root/build}/rtl_equivalence_bad}")"
if [ -z "${CANDIDATE_FILES:-}" ]; then
  echo "rtl_equivalence_bad: CANDIDATE_FILES is not set" >&2
  exit 2
fi
rm -rf "$work"
cd "$root"

# NAME FILE FULL SHORT: the candidate RTL with the text FULL of FILE, which has to be there
# once, made SHORT, and the proof on it
missed=0
mutant() {
  local name="$1" edited_file="$2" full="$3" short="$4"
  local folder="$work/$name" copies="" original="" status=0
  mkdir -p "$folder/rtl"
  for file in $CANDIDATE_FILES; do
    local copy="$folder/rtl/$(basename "$file")"
    if [ -e "$copy" ]; then
      echo "rtl_equivalence_bad: two candidate files are named $(basename "$file")" >&2
      exit 2
    fi
    cp "$file" "$copy"
    copies="$copies $copy"
    if [ "$(basename "$file")" = "$edited_file" ]; then
      original="$copy.original"
      cp "$copy" "$original"
    fi
  done
  if [ -z "$original" ]; then
    echo "rtl_equivalence_bad: no $edited_file among the candidate files" >&2
    exit 2
  fi

  python3 - "$folder/rtl/$edited_file" "$full" "$short" <<'EOF' || exit 2
import sys

path, full, short = sys.argv[1:]
text = open(path).read()
if text.count(full) != 1:
    sys.exit("rtl_equivalence_bad: '%s' is in %s %d times, not once" % (full, path, text.count(full)))
open(path, "w").write(text.replace(full, short))
EOF
  rm "$original"
  echo "$name: $edited_file: $short"

  CANDIDATE_FILES="$copies" "$root/tools/rtl_equivalence.sh" "$folder/check" > "$folder/result.txt" 2>&1 || status=$?
  grep '^CHECK rtl_equivalence' "$folder/result.txt" | sed "s/^/$name: /" || true
  if [ "$status" -ne 0 ] \
      && grep -q '^CHECK rtl_equivalence golden_gates proved PASS$' "$folder/result.txt" \
      && grep -q '^CHECK rtl_equivalence candidate_gates proved PASS$' "$folder/result.txt" \
      && grep -q '^CHECK rtl_equivalence gating not_equivalent FAIL$' "$folder/result.txt"; then
    echo "$name: the change was found"
  else
    echo "$name: the change was not shown different (exit $status, see $folder/result.txt)" >&2
    missed=1
  fi
}

# the active coefficients of a carrier without their reset
mutant active_reset fir_engine.sv \
  'assign adopt = rst || (boundary && staged_toggle_q != coef_seen);' \
  'assign adopt = boundary && staged_toggle_q != coef_seen;'

# the history memory's gate without its read access: history_we is the write term of history_ce
mutant history_read carrier_decimator.sv \
  '.enable      (history_ce),' \
  '.enable      (history_we),'

# the coefficient control without the reset of the fix, as in release 1.4
mutant ack_reset carrier_decimator.sv \
  '    if (coef_rst) begin
      ack_q <= 1'"'"'b0;
    end else begin
      ack_q <= staged_ack;
    end' \
  '    ack_q <= staged_ack;'

if [ "$missed" -ne 0 ]; then
  echo "rtl_equivalence_bad: FAIL"
  exit 1
fi
echo "rtl_equivalence_bad: PASS, every change was found"
