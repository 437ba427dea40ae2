#!/usr/bin/env bash
# Usage: tests/place_checks_bad.sh [DATABASE.odb]
# Breaks copies of the stitched database and of the constraints, one fault each, and expects
# flow/place_checks.tcl to fail on the item that each one breaks. Run from make place_checks_bad,
# which sets PNR and the flow's settings.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$root/build}"
database="$(realpath "${1:-$build/6_1_spares.odb}")"

if [ -z "${PNR:-}" ]; then
  echo "place_checks_bad: PNR is not set, no layout tool to run" >&2
  exit 2
fi
if [ ! -f "$database" ]; then
  echo "place_checks_bad: no database at $database" >&2
  exit 2
fi
runner="$PNR ${PNR_FLAGS:--exit -no_init}"
func_sdc="${FUNC_SDC:-constraints/copper_dfe_func.sdc}"
shift_sdc="${SHIFT_SDC:-constraints/copper_dfe_shift.sdc}"

mkdir -p "$build"
work="$(realpath "$(mktemp -d "$build/place_checks_bad.XXXXXX")")"
trap 'rm -rf "$work"' EXIT
cd "$root"

# constraint copies: a misspelt port in each mode, and a framer output left without a delay
sed 's/axi_awvalid axi_awaddr\*/axi_awvalidd axi_awaddr*/' "$func_sdc" > "$work/misspelt_func.sdc"
sed 's/frm_valid0 frm_valid1}\]$/frm_valid0 frm_valid_1}]/' "$shift_sdc" > "$work/misspelt_shift.sdc"
sed 's/frm_data0\* frm_data1\* frm_valid0 frm_valid1}/frm_data0* frm_data1* frm_valid0}/' "$func_sdc" > "$work/open_output.sdc"
for pair in "misspelt_func $func_sdc" "misspelt_shift $shift_sdc" "open_output $func_sdc"; do
  read -r copy original <<< "$pair"
  if cmp -s "$work/$copy.sdc" "$original"; then
    echo "place_checks_bad: the edit for $copy changed nothing" >&2
    exit 2
  fi
done

# database copies, each with one fault; the session lists the item that each one must fail
cat > "$work/break.tcl" <<'EOF'
set work $env(BAD_WORK)
read_db $env(BAD_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cases [open $work/cases.txt w]

proc write_case {name item} {
    write_db $::work/$name.odb
    puts $::cases "$name $item"
}

# placers may not move fixed and firm instances, so the status is lifted for the edit
proc move {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    error "no macro $pattern"
}

# a scan flop with a plain name, its clock pin left open
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [regexp {^[A-Za-z0-9_.$]+$} [$inst getName]]} {
        set flop $inst
        break
    }
}
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
write_case unclocked_flop "endpoint.func [$flop getName]/D"
$clock_pin connect $clock_net

# the macro nearest the east core edge pushed one micron past it
set core [$block getCoreArea]
set eastmost ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$eastmost eq "" || [[$inst getBBox] xMax] > [[$eastmost getBBox] xMax]} { set eastmost $inst }
}
lassign [$eastmost getLocation] x y
move $eastmost [expr {$x + [$core xMax] - [[$eastmost getBBox] xMax] + $dbu}] $y
write_case macro_outside macro.[$eastmost getName]
move $eastmost $x $y

# a search buffer moved onto its neighbour
set west [macro u_search*u_buffer0*]
set east [macro u_search*u_buffer1*]
lassign [$east getLocation] x y
move $east {*}[$west getLocation]
write_case macro_overlap macro.[$east getName]
move $east $x $y

# a history memory one database unit up, so its pins leave the tracks
set history [macro u_carrier0*u_history*]
lassign [$history getLocation] x y
move $history $x [expr {$y - 1}]
write_case macro_off_track macro.[$history getName]
move $history $x $y

# the database unit is the kit's grid, so a coarser grid puts the macros off it
set grid [$tech getManufacturingGrid]
$tech setManufacturingGrid 7
write_case macro_off_grid macro.[[macro u_carrier1*u_coeffs*] getName]
$tech setManufacturingGrid $grid

# a fixed tap cell under a macro
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set tap $inst
        break
    }
}
lassign [$tap getLocation] x y
lassign [$history getLocation] macro_x macro_y
move $tap [expr {$macro_x + 2 * $dbu}] [expr {$macro_y + 2 * $dbu}]
write_case tap_under_macro macro.[$history getName]
move $tap $x $y

# a cell with its power pin open, another with its ground pin on the power net
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL" && [regexp {^[A-Za-z0-9_.$]+$} [$inst getName]]} {
        lappend cells $inst
        if {[llength $cells] == 2} break
    }
}
lassign $cells open_cell swapped_cell
set power_pin [$open_cell findITerm VDD]
set power_net [$power_pin getNet]
$power_pin disconnect
write_case power_pin_open supply_pin.[$open_cell getName]/VDD
$power_pin connect $power_net

set ground_pin [$swapped_cell findITerm VSS]
set ground_net [$ground_pin getNet]
$ground_pin connect $power_net
write_case ground_pin_on_power supply_pin.[$swapped_cell getName]/VSS
$ground_pin connect $ground_net

# the kit gate in front of a macro's clock pin, and a gate whose clock reaches no macro
proc macro_gate {macro} {
    set driver [[[$macro findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "no clock gate drives [$macro getName]/clk"
    }
    $driver getInst
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set macro_clock 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_clock 1 }
    }
    if {!$macro_clock} {
        set register_gate $inst
        break
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# a macro gate opened on scan_en again, as in release 2.0
set gate [macro_gate [macro u_search*u_twiddle*]]
set pin [$gate findITerm SE]
set net [$pin getNet]
$pin connect $scan_enable
write_case macro_gate_on_scan_en clock_gate.[$gate getName]
$pin connect $net

# a macro gate's enable taken from the decode at the SRAM's ce_in, without the test_mode term
set sram [macro u_carrier0*u_history*]
set gate [macro_gate $sram]
set pin [$gate findITerm ENA]
set net [$pin getNet]
$pin connect [[$sram findITerm ce_in] getNet]
write_case macro_gate_without_test_mode clock_gate.[$gate getName]
$pin connect $net

# a macro gate's enable on its own tied SE net, so the gate never opens
set gate [macro_gate [macro u_carrier1*u_coeffs*]]
set pin [$gate findITerm ENA]
set net [$pin getNet]
$pin connect [[$gate findITerm SE] getNet]
write_case macro_gate_enable_tied clock_gate.[$gate getName]
$pin connect $net

# a register gate's SE on test_mode instead of scan_en
set pin [$register_gate findITerm SE]
set net [$pin getNet]
$pin connect $test_mode
write_case register_gate_on_test_mode clock_gate.[$register_gate getName]
$pin connect $net

# the ground net without its block pin
foreach bterm [$ground_net getBTerms] {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
write_case ground_without_pins supply_net.[$ground_net getName]
close $cases
EOF

status=0
BAD_WORK="$work" BAD_SOURCE="$database" $runner "$work/break.tcl" > "$work/break.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ ! -s "$work/cases.txt" ]; then
  tail -20 "$work/break.log" >&2
  echo "place_checks_bad: the broken databases could not be written" >&2
  exit 2
fi

# name, database, func SDC, shift SDC, item that must fail
cases=(
  "misspelt_func|$database|$work/misspelt_func.sdc|$shift_sdc|sdc_match.func $work/misspelt_func.sdc:"
  "misspelt_shift|$database|$func_sdc|$work/misspelt_shift.sdc|sdc_match.shift $work/misspelt_shift.sdc:"
  "open_output|$database|$work/open_output.sdc|$shift_sdc|endpoint.func frm_valid1"
)
while read -r name item; do
  cases+=("$name|$work/$name.odb|$func_sdc|$shift_sdc|$item")
done < "$work/cases.txt"

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name copy func shift item <<< "$entry"
  status=0
  PLACE_CHECKS_DB="$copy" PLACE_CHECKS_SDC="func $func shift $shift" \
    $runner flow/place_checks.tcl > "$work/$name.log" 2>&1 || status=$?
  line="$(grep -F "CHECK $item" "$work/$name.log" | grep ' FAIL$' | head -1 || true)"
  if [ "$status" -ne 0 ] && [ -n "$line" ] && grep -q '^CHECKS FAIL' "$work/$name.log"; then
    echo "caught $name: $line"
  else
    echo "missed $name: exit $status, no failing line for $item" >&2
    grep -E '^(CHECK|CHECKS)' "$work/$name.log" | grep -v ' PASS$' >&2 || true
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "place_checks_bad: $missed of ${#cases[@]} broken copies passed" >&2
  exit 1
fi
echo "place_checks_bad: all ${#cases[@]} broken copies failed"
