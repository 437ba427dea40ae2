#!/usr/bin/env bash
# Usage: tests/coef_read_bad.sh xprop SIMULATOR_ARGUMENTS...
#        tests/coef_read_bad.sh netlist UNFIXED.v FIXED.v
# Runs a first-read bench where ack_q has no reset (release 1.4's RTL, or a synthesized netlist
# of it) and passes only when the bench fails at the reads that the missing reset delays, and
# nowhere else. In netlist mode the bench must first pass on FIXED, a netlist of the same kind
# with the reset. Run from make coef_xprop_bad or coef_netlist_bad, which set SIM.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
mode="${1:-}"
shift || true
if [ -z "${SIM:-}" ] || [ -z "$mode" ]; then
  echo "coef_read_bad: SIM and a mode (xprop or netlist) are needed" >&2
  exit 2
fi

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/coef_read_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT
cd "$root"

# groups that must fail, the failure lines that count as the expected reason, and the group count
case "$mode" in
  xprop)
    status=0
    BENCH_LOG_DIR="$work" scripts/run_bench.sh coef_xprop_bad '^COEF XPROP PASS$' "$@" > "$work/result.txt" 2>&1 \
      || status=$?
    log="$work/coef_xprop_bad.log"
    prefix="coef_xprop"
    expected_fail="power_up"
    reason='^coef_xprop: .*power_up: ((at )?A\+[0-3],? axi_arready x|axi_arready unknown|axi_rvalid at A\+[2-9]|no axi_rvalid)'
    groups=5
    ;;
  netlist)
    if [ $# -ne 2 ]; then
      echo "coef_read_bad: netlist mode takes the netlist without the reset and one with it" >&2
      exit 2
    fi

    # the netlists have no scan chains, so the bench runs from unknown registers alone
    if ! scripts/coef_netlist_sim.sh "$2" none "$work/fixed" > "$work/fixed.txt" 2>&1 \
        || [ "$(grep -c '^CHECK coef_netlist\.' "$work/fixed/sim.log")" -ne 1 ]; then
      cat "$work/fixed.txt" >&2
      echo "coef_read_bad: the bench did not pass on $2, which has the reset" >&2
      exit 1
    fi
    grep -E '^CHECK coef_netlist\.' "$work/fixed/sim.log" | sed 's/^/with the reset: /'

    status=0
    scripts/coef_netlist_sim.sh "$1" none "$work/sim" > "$work/result.txt" 2>&1 || status=$?
    log="$work/sim/sim.log"
    prefix="coef_netlist"
    expected_fail="unknown_start"
    reason='^coef_netlist: .*unknown_start: ((at )?A\+[0-3],? axi_arready x|axi_arready unknown|no axi_rvalid)'
    groups=1
    ;;
  *)
    echo "coef_read_bad: unknown mode $mode" >&2
    exit 2
    ;;
esac

if [ ! -f "$log" ]; then
  cat "$work/result.txt" >&2
  echo "coef_read_bad: the bench left no log" >&2
  exit 1
fi
grep -E "^CHECK $prefix\." "$log" || true
problems=""
[ "$status" -ne 0 ] || problems="$problems the_bench_passed"
[ "$(grep -c "^CHECK $prefix\." "$log" || true)" -eq "$groups" ] || problems="$problems not_${groups}_groups"
while read -r group state; do
  if echo " $expected_fail " | grep -q " $group "; then
    [ "$state" = FAIL ] || problems="$problems ${group}_passed"
  else
    [ "$state" = PASS ] || problems="$problems ${group}_failed"
  fi
done < <(grep -E "^CHECK $prefix\." "$log" | sed -E "s/^CHECK $prefix\.([a-z_0-9]+) .* (PASS|FAIL)$/\1 \2/")
for group in $expected_fail; do
  if ! grep -Eq "^coef_[a-z]+: .*$group: " "$log"; then
    problems="$problems ${group}_without_message"
  elif grep -E "^coef_[a-z]+: .*$group: " "$log" | grep -Evq "$reason"; then
    problems="$problems ${group}_other_reason"
  fi
done

# every error line of the run is one of the expected reasons
if grep -E "^$prefix: [0-9.]+ ns: " "$log" | grep -Evq "$reason"; then
  problems="$problems other_errors"
  grep -E "^$prefix: [0-9.]+ ns: " "$log" | grep -Ev "$reason" | head -5 >&2
fi

if [ -z "$problems" ]; then
  grep -E "$reason" "$log" | sed 's/^/caught /'
  echo "coef_read_bad: the bench failed at the first reads without the ack_q reset, as it must"
  exit 0
fi
tail -20 "$log" >&2
echo "coef_read_bad: not the expected failure:$problems" >&2
exit 1
