#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and writes what the shift bench needs."""

import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|DLL|DHL)")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit(f"scan_chains: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[text.index(";", start.end()) + 1:end]

    instances = {}
    aliases = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
            if match:
                aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"scan_chains: unparsed statement: {statement.strip()[:120]}")
        master, name, ports = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ports):
            if net.strip():
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    return instances, aliases


def trace(instances, aliases, chains):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    ports = defaultdict(list)
    for port, net in aliases.items():
        ports[net].append(port)

    def next_stage(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            # a port is reached by an assign, or by a cell that drives the port's own net
            reached = list(ports.get(current, []))
            if current.startswith("scan_out["):
                reached.append(current)
            for port in reached:
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inverted))
                elif PASS_THROUGH.match(master) and pin in ("A", "D"):
                    output = pins.get("Y") or pins.get("Q")
                    if output:
                        frontier.append((output, inverted ^ master.startswith("INV")))
        return found

    result = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        order = []
        inverters = 0
        end = "open"
        visited = set()
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                end = "fork" if stages else "open"
                break
            kind, item, inverted = stages[0]
            inverters += inverted
            if kind == "port":
                end = item
                break
            if item in visited:
                end = "loop"
                break
            visited.add(item)
            order.append(item)
            net = instances[item][1].get("QN")
            if net is None:
                break
        result.append({"chain": chain, "order": order, "inverters": inverters, "end": end})
    return result


def read_report(path, chains):
    order = defaultdict(list)
    with open(path) as stream:
        header = stream.readline().split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise SystemExit(f"scan_chains: {path} has no chain report header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise SystemExit(f"scan_chains: unparsed line in {path}: {line.strip()}")
            order[int(fields[0])].append((int(fields[1]), plain(fields[2])))
    return [[name for _, name in sorted(order[chain])] for chain in range(chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="copper_dfe")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", help="the stitch stage's chain listing")
    parser.add_argument("--plusargs", help="file for the shift bench's chain lengths and parities")
    parser.add_argument("--masters", help="file listing the cell masters that the netlist uses")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist, args.top)
    traced = trace(instances, aliases, args.chains)
    intended = read_report(args.report, args.chains) if args.report else None
    if intended is None:
        print("NOTE no chain report: lengths come from the netlist alone")

    failures = 0
    plusargs = []
    for item in traced:
        chain = item["chain"]
        length = len(item["order"])
        ends_right = item["end"] == f"scan_out[{chain}]"
        if intended is not None:
            expected = len(intended[chain])
            same = item["order"] == intended[chain]
            value = f"{length}_flops,end={item['end']},inverters={item['inverters']}"
            ok = same and ends_right and length > 0
            limit = f"{expected}_flops_as_reported"
        else:
            expected = length
            value = f"{length}_flops,end={item['end']},inverters={item['inverters']}"
            ok = ends_right and length > 0
            limit = f"scan_out[{chain}]"
        # every SDFH stage inverts (it has only QN), and so does each inverter on the path
        parity = (expected + item["inverters"]) % 2
        print(f"CHECK scan_netlist.{chain} {value} {limit} {'PASS' if ok else 'FAIL'}")
        failures += not ok
        plusargs.append(f"+length{chain}={expected}")
        plusargs.append(f"+parity{chain}={parity}")

    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            stream.write("\n".join(plusargs) + "\n")
    if args.masters:
        with open(args.masters, "w") as stream:
            stream.write("\n".join(sorted({master for master, _ in instances.values()})) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
