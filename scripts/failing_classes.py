#!/usr/bin/env python3
"""Failing ends of a sign-off run grouped by capture domain, path class and unit.

Reads the sign-off command's timing folder (OUT/timing/MODE/CORNER/sta.tsv: one 'slack' line per end
with its check, slack in ns, end pin and start pin, and one 'sink' line per clock pin with its clock)
and prints, for each mode, corner and check that has failing ends, their count, worst and total
slack by capture clock and class, with the units that hold them. A unit is the first level of the
end's instance name (of the start's for an output port). Classes:

  adc_in    from an adc_sample port            axi_in / axi_out   from or to an AXI port
  frm_out   to a framer port                   scan_port / reset  scan ports, rst_n
  gate_en   into a clock gate's enable         sram_in / sram_out into an SRAM pin, or from one
  cross     between two clocks                 reg                register to register in one clock

usage: failing_classes.py TIMING_DIR
It fails on a folder without sta.tsv files, on a line that does not parse, and on an end whose
clock it cannot find.
"""
import collections
import glob
import os
import re
import sys

CLASS_ORDER = ["adc_in", "axi_in", "axi_out", "frm_out", "scan_port", "reset", "port_in", "port_out",
               "gate_en", "sram_in", "sram_out", "cross", "reg"]


# the clock that a port's budget counts from in each mode, as the constraints set it
PORT_CLOCKS = {
    "adc_in": {"func": "clk_core", "shift": "clk_scan"},
    "axi_in": {"func": "clk_bb", "shift": "clk_scan"},
    "axi_out": {"func": "clk_bb", "shift": "clk_scan"},
    "frm_out": {"func": "clk_out", "shift": "clk_scan"},
    "scan_port": {"func": "clk_core", "shift": "clk_scan"},
    "reset": {"func": "rst_n", "shift": "clk_scan"},
}


def fail(text):
    sys.exit(f"failing_classes: {text}")


def is_port(name):
    return "/" not in name


def instance(pin):
    return pin.rsplit("/", 1)[0]


def unit_of(name):
    first = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
    return first if first.startswith("u_") else "top"


def port_class(port, inbound):
    for prefix, name in (("adc_sample", "adc_in"), ("axi_", "axi_in" if inbound else "axi_out"),
                         ("frm_", "frm_out"), ("scan_", "scan_port")):
        if port.startswith(prefix):
            return name
    if port == "rst_n":
        return "reset"
    return "port_in" if inbound else "port_out"


def read_table(path):
    ends, clocks = [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    fail(f"{path}:{number}: a sink line with {len(fields)} fields")
                clocks[instance(fields[2])] = fields[1]
            elif fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"{path}:{number}: a slack line with {len(fields)} fields")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{path}:{number}: slack '{fields[4]}' is no number")
                ends.append({"side": fields[1], "check": fields[2], "slack": slack,
                             "end": fields[5], "start": fields[6]})
    return ends, clocks


def classify(row, clocks, mode):
    start, end = row["start"], row["end"]
    capture = clocks.get(instance(end)) if not is_port(end) else None
    launch = clocks.get(instance(start)) if not is_port(start) else None
    if is_port(start):
        cls = port_class(start, True)
    elif is_port(end):
        cls = port_class(end, False)
    elif end.endswith("/ENA"):
        cls = "gate_en"
    elif instance(end).endswith("u_macro"):
        cls = "sram_in"
    elif instance(start).endswith("u_macro"):
        cls = "sram_out"
    elif launch and capture and launch != capture:
        cls = "cross"
    else:
        cls = "reg"
    if capture is None and (is_port(start) or is_port(end)):
        capture = PORT_CLOCKS.get(cls, {}).get(mode)
    domain = capture or launch
    if domain is None:
        fail(f"no clock found for {start} -> {end}")
    unit = unit_of(end if not is_port(end) else start)
    return domain, cls, unit


def main(argv):
    if len(argv) != 2:
        fail(__doc__)
    tables = sorted(glob.glob(os.path.join(argv[1], "*", "*", "sta.tsv")))
    if not tables:
        fail(f"no MODE/CORNER/sta.tsv under {argv[1]}")
    total = 0
    for path in tables:
        corner_dir = os.path.dirname(path)
        mode, corner = os.path.basename(os.path.dirname(corner_dir)), os.path.basename(corner_dir)
        ends, clocks = read_table(path)
        if not ends:
            fail(f"{path}: no slack lines")
        for side in ("max", "min"):
            rows = [r for r in ends if r["side"] == side]
            failing = [r for r in rows if r["slack"] < 0]
            worst = min((r["slack"] for r in rows), default=float("nan"))
            check = "setup" if side == "max" else "hold"
            print(f"{mode} {corner} {check}: {len(rows)} ends, {len(failing)} failing, worst {worst:.1f} ps, "
                  f"total {sum(r['slack'] for r in failing):.1f} ps")
            total += len(failing)
            if not failing:
                continue
            groups = collections.defaultdict(list)
            for row in failing:
                domain, cls, unit = classify(row, clocks, mode)
                groups[(domain, cls)].append((unit, row["slack"]))
            print(f"  {'capture':9s} {'class':9s} {'count':>6s} {'worst':>8s} {'total':>9s}  units: count, worst")
            for key in sorted(groups, key=lambda k: (k[0], CLASS_ORDER.index(k[1]))):
                items = groups[key]
                units = collections.defaultdict(list)
                for unit, slack in items:
                    units[unit].append(slack)
                text = ", ".join(f"{u} {len(s)}, {min(s):.1f}" for u, s in sorted(units.items(), key=lambda kv: min(kv[1])))
                print(f"  {key[0]:9s} {key[1]:9s} {len(items):6d} {min(s for _, s in items):8.1f} "
                      f"{sum(s for _, s in items):9.1f}  {text}")
    print(f"failing ends in all: {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
