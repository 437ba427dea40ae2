#!/usr/bin/env python3
"""Writes the scan load of the netlist first-read bench: the bits to shift into every chain and the cell pins that show the loaded state."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import PASS_THROUGH, read_netlist, read_report  # noqa: E402

# registers loaded to 1, each pattern with the number of instances it must match; every other flop is loaded to 0
TARGETS = [
    (r"u_carrier[01]\.staged_toggle\$", 2),
    (r"u_carrier[01]\.u_fir\.staged_toggle_q\$", 2),
    (r"u_carrier[01]\.u_fir\.coef_seen\$", 2),
    (r"u_carrier[01]\.ack_q\$", 2),
    (r"u_clock_reset\.divider_reset_stage\$", 1),
    (r"u_clock_reset\.divider_reset\$", 1),
    (r"u_clock_reset\.core_reset_q\$", 1),
    (r"u_clock_reset\.out_reset_q\$", 1),
]

# the divider flops are clocked by scan_clk in shift but are not on a chain, so divider_reset is
# held at 1 over the last two shift edges as well; both divided clocks then end the load low
HELD = [(r"u_clock_reset\.divider_reset\$", 1), (r"u_clock_reset\.divider_reset\$", 2)]

# the divided clocks' flops, whose QN is the clock, must end the load at 0
DIVIDERS = [r"u_clock_reset\.u_div2\.u_cell$", r"u_clock_reset\.u_div4\.u_cell$"]


def trace_parities(instances, aliases, chain):
    """Flops of one chain in order, each with the parity of the inversions from scan_in to its SI."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    nets = {net: [port] for port, net in aliases.items()}
    order = []
    net = f"scan_in[{chain}]"
    inverted = 0
    while True:
        frontier = [(net, inverted)]
        for alias in nets.get(net, []):
            frontier.append((alias, inverted))
        found = []
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if master.startswith("SDF") and pin == "SI":
                    found.append((name, parity))
                elif PASS_THROUGH.match(master) and pin in ("A", "D"):
                    output = pins.get("Y") or pins.get("Q")
                    if output:
                        frontier.append((output, parity ^ master.startswith("INV")))
        if len(found) != 1:
            break
        name, parity = found[0]
        if any(name == item for item, _ in order):
            break
        order.append((name, parity))
        net = instances[name][1].get("QN")
        inverted = parity ^ 1
        if net is None:
            break
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains-report", help="left out for a netlist without scan chains, which gets no load")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist, "copper_dfe")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "masters.txt"), "w") as masters:
        masters.write("\n".join(sorted({master for master, _ in instances.values()})) + "\n")
    if args.chains_report is None:
        with open(os.path.join(args.out, "probes.svh"), "w") as header:
            header.write("// written by tb/netlist/scan_load.py for a netlist without scan chains\n")
        open(os.path.join(args.out, "plusargs.txt"), "w").close()
        print("NOTE no scan chains: no load, so the bench runs from unknown registers alone")
        return 0

    listed = read_report(args.chains_report, args.chains)
    traced = [trace_parities(instances, aliases, chain) for chain in range(args.chains)]
    failures = 0
    for chain in range(args.chains):
        names = [name for name, _ in traced[chain]]
        if names != listed[chain]:
            print(f"CHECK coef_netlist_load.chain{chain} traced_{len(names)}_flops listed_{len(listed[chain])} FAIL")
            failures += 1
    if failures:
        return 1

    where = {}
    for chain in range(args.chains):
        for position, (name, parity) in enumerate(traced[chain]):
            where[name] = (chain, position, parity)
    edges = max(len(order) for order in traced)

    # every flop at 0 after the last edge, then the targets at 1
    stream = [[0] * (edges + 1) for _ in range(args.chains)]
    for name, (chain, position, parity) in where.items():
        stream[chain][edges - position] = parity
    targets = []
    for pattern, count in TARGETS:
        matched = sorted(name for name in where if re.match(pattern, name))
        if len(matched) != count:
            print(f"CHECK coef_netlist_load.{pattern} {len(matched)}_flops {count} FAIL")
            return 1
        for name in matched:
            chain, position, parity = where[name]
            stream[chain][edges - position] = 1 ^ parity
            targets.append((name, 1))

    # values held before the last edge take the bit of a later flop of the chain
    owner = {(chain, position): name for name, (chain, position, _) in where.items()}
    target_names = {name for name, _ in targets}
    for pattern, before in HELD:
        matched = [name for name in where if re.match(pattern, name)]
        for name in matched:
            chain, position, parity = where[name]
            index = edges - before - position
            later = owner.get((chain, position + before))
            if index < 1 or later in target_names:
                print(f"CHECK coef_netlist_load.hold {name} {before}_edges_before_the_end FAIL")
                return 1
            stream[chain][index] = 1 ^ parity
            if later is not None:
                print(f"NOTE {later} ends the load at {stream[chain][index] ^ where[later][2]}, to hold {name}")

    with open(os.path.join(args.out, "scan_load.mem"), "w") as stream_file:
        for edge in range(1, edges + 1):
            stream_file.write("".join(str(stream[chain][edge]) for chain in reversed(range(args.chains))) + "\n")

    # cell pins that show the load: QN of each target, and QN (the clock) of each divider flop
    probes = [(name, 0) for name, _ in targets]
    for pattern in DIVIDERS:
        matched = [name for name in instances if re.match(pattern, name)]
        if len(matched) != 1:
            print(f"CHECK coef_netlist_load.{pattern} {len(matched)}_cells 1 FAIL")
            return 1
        probes.append((matched[0], 0))
    with open(os.path.join(args.out, "probes.svh"), "w") as header:
        header.write("// written by tb/netlist/scan_load.py for one netlist\n")
        pins = ", ".join(f"dut.\\{name} .QN" for name, _ in probes)
        header.write(f"`define LOAD_PROBES {{{pins}}}\n")
        header.write(f"`define LOAD_PROBE_COUNT {len(probes)}\n")
        expected = "".join(str(value) for _, value in probes)
        header.write(f"`define LOAD_PROBE_EXPECTED {len(probes)}'b{expected}\n")
        names = " ".join(name for name, _ in probes)
        header.write(f"`define LOAD_PROBE_NAMES \"{names}\"\n")
    with open(os.path.join(args.out, "plusargs.txt"), "w") as plusargs:
        plusargs.write(f"+shift_edges={edges}\n+scan_load={os.path.abspath(os.path.join(args.out, 'scan_load.mem'))}\n")
    for name, _ in targets:
        chain, position, parity = where[name]
        print(f"NOTE load {name} at chain {chain} position {position} to 1")
    print(f"CHECK coef_netlist_load.trace {args.chains}_chains,{edges}_edges,{len(probes)}_probes listed PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
