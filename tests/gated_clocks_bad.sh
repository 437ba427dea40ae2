#!/usr/bin/env bash
# Usage: tests/gated_clocks_bad.sh
# Runs the gated clock check on four bad inputs and expects each to fail: a copy of the RTL whose
# first clock gate takes its enable from a register without reset, a gate list that lacks one gate,
# one that names a gate the design does not have, and an empty one. Run from make gated_clocks_bad,
# which sets SIM, RTL_FILES and BENCH_MODELS.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
if [ -z "${SIM:-}" ] || [ -z "${RTL_FILES:-}" ]; then
  echo "gated_clocks_bad: SIM and RTL_FILES must be set" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/gated_clocks_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT
cd "$root"

copies=()
for file in $RTL_FILES; do
  mkdir -p "$work/rtl_copy/$(dirname "$file")"
  cp "$file" "$work/rtl_copy/$file"
  copies+=("$work/rtl_copy/$file")
done

# the first gate's enable becomes a register that only ever toggles itself, so it stays unknown
gate="$(python3 - "${copies[@]}" <<'EOF'
import re
import sys


def group(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("gated_clocks_bad: unbalanced port list")


for path in sys.argv[1:]:
    text = open(path).read()
    match = re.search(r"^(\s*)clock_gate\s+(\w+)\s*\(", text, re.M)
    if not match:
        continue
    indent, name = match.group(1).strip("\n"), match.group(2)
    end = group(text, match.end() - 1)
    ports = text[match.end() - 1:end + 1]
    clock = re.search(r"\.clock\s*\(", ports)
    enable = re.search(r"\.enable\s*\(", ports)
    if not clock or not enable:
        raise SystemExit(f"gated_clocks_bad: {name} has no clock or enable connection")
    clock_net = ports[clock.end():group(ports, clock.end() - 1)].strip()
    enable_end = group(ports, enable.end() - 1)
    enable_net = ports[enable.end():enable_end].strip()
    ports = ports[:enable.end()] + "gate_enable_stale" + ports[enable_end:]
    register = (f"{indent}logic gate_enable_stale;\n\n"
                f"{indent}always_ff @(posedge {clock_net}) begin\n"
                f"{indent}  if ({enable_net}) gate_enable_stale <= ~gate_enable_stale;\n"
                f"{indent}end\n\n")
    text = text[:match.start()] + "\n" + register + text[match.start():match.end() - 1] + ports + text[end + 1:]
    open(path, "w").write(text)
    module = re.findall(r"^\s*module\s+(\w+)", text[:match.start()], re.M)[-1]
    print(f"{module}.{name}")
    break
else:
    raise SystemExit("gated_clocks_bad: no clock_gate instance in the RTL")
EOF
)"
gate_name="${gate#*.}"

# gate lists: the copy's own, the real one less its first line or with a gate added, and an empty one
python3 scripts/gate_list.py "$work/stale.txt" "${copies[@]}" > /dev/null
# shellcheck disable=SC2086
python3 scripts/gate_list.py "$work/gates.txt" $RTL_FILES > /dev/null
tail -n +2 "$work/gates.txt" > "$work/short.txt"
missing="$(head -1 "$work/gates.txt")"
: > "$work/empty.txt"
{ cat "$work/gates.txt"; echo "u_gate_absent"; } > "$work/long.txt"

# name, RTL, gate list, a line that the log must hold
cases=(
  "enable_unreset|copy|$work/stale.txt|^gated_clocks: gate ([^ ]*\\.)?$gate_name [0-9]+ edges, [0-9]+ open phases, [1-9][0-9]* unknown$"
  "list_short|real|$work/short.txt|^gated_clocks: .*$missing is not in the gate list$"
  "list_long|real|$work/long.txt|^gated_clocks: .*listed gate u_gate_absent is not in the design$"
  "list_empty|real|$work/empty.txt|^gated_clocks: .*the gate list is empty$"
)

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name design list expected <<< "$entry"
  if [ "$design" = copy ]; then sources=("${copies[@]}"); else read -r -a sources <<< "$RTL_FILES"; fi
  status=0
  # shellcheck disable=SC2086
  BENCH_LOG_DIR="$work" scripts/run_bench.sh "$name" '^GATED CLOCKS PASS$' "${sources[@]}" $BENCH_MODELS \
    tb/axi_lite_master.sv tb/xprop/gated_clock_tb.sv --top gated_clock_tb "+gate_list=$list" \
    > "$work/$name.result" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && grep -q '^GATED CLOCKS FAIL' "$work/$name.log" && grep -Eq "$expected" "$work/$name.log"; then
    echo "caught $name: $(grep -Em1 "$expected" "$work/$name.log"); $(grep '^GATED CLOCKS FAIL' "$work/$name.log")"
  else
    tail -5 "$work/$name.log" >&2
    echo "missed $name (exit $status)"
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "gated_clocks_bad: $missed of ${#cases[@]} bad inputs passed the check" >&2
  exit 1
fi
echo "gated_clocks_bad: all ${#cases[@]} bad inputs failed the check, the unreset enable at $gate"
