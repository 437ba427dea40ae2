#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, from its report and its table of instances."""

import argparse
import collections
import gzip
import csv
import json
import pathlib
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clock_delay|clkbuf_sram)")
HOLD = re.compile(r"^(hold|delay)")


def fail(message):
    print(f"CHECK power_breakdown FAIL: {message}")
    sys.exit(1)


def kind(instance, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_TREE.match(instance):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gate"
    if SEQUENTIAL.match(cell):
        return "register"
    if HOLD.match(instance):
        return "hold buffer"
    return "logic"


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "YC", "YS"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def unit_of(instance):
    if "." not in instance:
        return None
    return instance.split(".")[0]


def netlist_units(path):
    """Unit of each cell without one in its name: that of the nearest register or macro it feeds."""
    opener = gzip.open if str(path).endswith(".gz") else open
    text = opener(path, "rt").read()
    drivers = {}
    inputs = {}
    units = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        name = name.strip().lstrip("\\")
        pins = CONNECTION.findall(body)
        inputs[name] = [net.strip() for pin, net in pins if pin not in OUTPUT_PINS and not master.startswith("fakeram")
                        or master.startswith("fakeram") and not pin.startswith("rd_out")]
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = name
        if master.startswith("fakeram") or SEQUENTIAL.match(master) and not master.startswith("ICG"):
            units[name] = unit_of(name)
    if not drivers:
        fail(f"no cells read from {path}")
    frontier = [name for name, unit in units.items() if unit]
    while frontier:
        following = []
        for name in frontier:
            for net in inputs.get(name, []):
                driver = drivers.get(net)
                if driver and driver not in units:
                    units[driver] = units[name]
                    following.append(driver)
        frontier = following
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="output folder of a sign-off run with the power check")
    parser.add_argument("--netlist", help="final netlist, to give unnamed cells the unit that they feed")
    parser.add_argument("--assumed-macro-mw", type=float, default=3.0,
                        help="power that sign-off adds to each macro")
    args = parser.parse_args()

    out = pathlib.Path(args.signoff_out)
    report_path = out / "report.json"
    table_path = out / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.load(open(report_path)).get("figures", {})
    total = figures.get("power_mw")
    if total is None:
        fail("the report has no power_mw figure")

    print(f"total {total:.2f} mW (sign-off figure power_mw)")
    for group in GROUPS:
        value = figures.get(f"{group}_power_mw")
        if value is None:
            fail(f"the report has no {group}_power_mw figure")
        print(f"  {group:<14} {value:7.2f} mW")

    fed = netlist_units(args.netlist) if args.netlist else {}
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    macros = 0
    rows = 0
    with open(table_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            try:
                power = float(row["total_w"]) * 1e3
            except (KeyError, ValueError):
                fail(f"unreadable row {rows} of {table_path}")
            instance = row["instance"]
            cell_kind = kind(instance, row["cell"])
            if cell_kind == "macro":
                macros += 1
            unit = unit_of(instance) or fed.get(instance)
            if cell_kind in ("clock tree", "physical"):
                unit = None
            units[unit or "(none)"][cell_kind] += power
            counts[cell_kind] += 1
    if rows == 0:
        fail(f"{table_path} has no rows")

    kinds = ["register", "clock gate", "logic", "macro", "clock tree", "hold buffer"]
    assumed = macros * args.assumed_macro_mw
    listed = sum(sum(values.values()) for values in units.values())
    print()
    print(f"by unit in mW (Liberty and activity; the {macros} macros' assumed "
          f"{args.assumed_macro_mw:g} mW each, {assumed:.1f} mW, not included)")
    print(f"{'unit':<16}" + "".join(f"{name:>13}" for name in kinds) + f"{'total':>10}")
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        values = units[unit]
        line = f"{unit:<16}" + "".join(f"{values.get(name, 0.0):13.3f}" for name in kinds)
        print(line + f"{sum(values.values()):10.3f}")
    print(f"{'all':<16}" + "".join(f"{sum(units[u].get(name, 0.0) for u in units):13.3f}" for name in kinds)
          + f"{listed:10.3f}")
    print()
    print("instances: " + ", ".join(f"{counts[name]} {name}" for name in kinds + ["physical"]))
    gap = total - listed - assumed
    print(f"table plus assumed macro power {listed + assumed:.2f} mW, figure {total:.2f} mW, gap {gap:+.3f} mW")
    if abs(gap) > 0.05:
        fail(f"the instances add up to {listed + assumed:.2f} mW, not the figure {total:.2f} mW")


if __name__ == "__main__":
    main()
