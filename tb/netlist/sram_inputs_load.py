#!/usr/bin/env python3
"""Writes the scan pattern, stuck-at faults and probes of the netlist bench of the SRAM input observation."""

import argparse
import os
import random
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
sys.path.insert(0, here)
from scan_chains import PASS_THROUGH, plain, read_netlist, read_report  # noqa: E402
from scan_load import trace_parities  # noqa: E402
from test_mode_load import SRAMS  # noqa: E402

# one pin of each SRAM, in the order of SRAMS, covering enables, write, address and both data parities
PIN_FAULTS = ["ce_in", "we_in", "addr_in[0]", "addr_in[7]", "wd_in[62]", "addr_in[0]", "ce_in", "wd_in[255]",
              "wd_in[128]"]

# collar pattern faults: the SRAM, the parity of the write data bits that the net repeats, and the
# registers loaded to 1 and to 0 so that the SRAM's collar passes the BIST side alone
COLLARS = [
    ("u_carrier0.u_history.u_macro", 0,
     ["u_carrier0.u_history.u_collar.owned", "u_mbist_core.busy", "u_mbist_core.owned[0]"],
     ["u_carrier1.u_history.u_collar.owned", "u_mbist_core.owned[1]"]),
    ("u_carrier0.u_coeffs.u_macro", 1,
     ["u_mbist_bb.busy", "u_mbist_bb.owned[5]"],
     [f"u_mbist_bb.owned[{index}]" for index in (0, 1, 2, 3, 4, 6)]),
]

OBSERVER = re.compile(r"^(.*)\.u_observation\.observed(?:\[(\d+)\])?\$")
OUTPUTS = ("Y", "Q", "QN", "GCLK", "CON", "SN")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
SEED = 2022


def reference(net):
    return "dut." + (net if re.fullmatch(r"[A-Za-z_]\w*", net) else "\\" + net + " ")


def sram_pins(text, name):
    """Input pins of one macro instance, bit by bit, with their nets."""
    match = re.search(r"\s\\%s\s+\((.*?)\);" % re.escape(name), text, re.S)
    if match is None:
        return None
    pins = {}
    for pin, body in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", match.group(1), re.S):
        if pin in ("rd_out", "clk"):
            continue
        if body.startswith("{"):
            nets = [plain(net) for net in re.findall(r"\\\S+\s|[^,{}\s]+", body[1:-1])]
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        elif body.strip():
            pins[pin] = plain(body)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains-report", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist, "copper_dfe")
    text = open(args.netlist).read()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "masters.txt"), "w") as masters:
        masters.write("\n".join(sorted({master for master, _ in instances.values()})) + "\n")

    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # input pins of the nine SRAMs
    pins = []
    for index, sram in enumerate(SRAMS):
        found = sram_pins(text, sram) if sram in instances else None
        if not found:
            print(f"CHECK sram_inputs_load.sram {sram} no_macro FAIL")
            return 1
        pins += [(index, pin, net) for pin, net in found.items()]

    # chains traced from scan_in and held to the listing
    listed = read_report(args.chains_report, args.chains)
    traced = [trace_parities(instances, aliases, chain) for chain in range(args.chains)]
    failures = 0
    for chain in range(args.chains):
        names = [name for name, _ in traced[chain]]
        if names != listed[chain]:
            print(f"CHECK sram_inputs_load.chain{chain} traced_{len(names)}_flops listed_{len(listed[chain])} FAIL")
            failures += 1
    if failures:
        return 1
    where = {}
    for chain in range(args.chains):
        for position, (name, parity) in enumerate(traced[chain]):
            where[name] = (chain, position, parity)
    edges = max(len(order) for order in traced)

    # inversions from the last flop of each chain to its scan_out port
    out_parity = []
    for chain in range(args.chains):
        last = traced[chain][-1][0]
        frontier = [(instances[last][1]["QN"], 0)]
        reached = []
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            ports = [port for port, alias in aliases.items() if alias == net] + [net]
            reached += [parity for port in ports if port == f"scan_out[{chain}]"]
            for name, pin in loads.get(net, []):
                master, cell_pins = instances[name]
                if PASS_THROUGH.match(master) and pin in ("A", "D"):
                    output = cell_pins.get("Y") or cell_pins.get("Q")
                    if output:
                        frontier.append((output, parity ^ master.startswith("INV")))
        if len(reached) != 1:
            print(f"CHECK sram_inputs_load.chain{chain} {len(reached)}_paths_to_scan_out 1 FAIL")
            return 1
        out_parity.append(reached[0])

    # observation registers and the nets of their XOR trees; a full adder's SN is a three-input XNOR
    observers = sorted(name for name in instances if OBSERVER.match(name))
    tree_of = {}
    for number, name in enumerate(observers):
        if name not in where:
            print(f"CHECK sram_inputs_load.observer {name} not_on_a_chain FAIL")
            return 1
        stack = [instances[name][1]["D"]]
        while stack:
            net = stack.pop()
            if number in tree_of.setdefault(net, set()):
                continue
            tree_of[net].add(number)
            driver = drivers.get(net)
            if driver is None:
                continue
            master, cell_pins = instances[driver[0]]
            if re.match(r"^(XOR|XNOR)", master) or BUFFERS.match(master) or (master.startswith("FA")
                                                                                and driver[1] == "SN"):
                stack += [cell_net for pin, cell_net in cell_pins.items() if pin not in OUTPUTS]

    # each pin's tree: at the pin's own net, or behind buffers that the layout put after the tap
    at_pin = 0
    behind = []
    unobserved = 0
    shared = 0
    pin_tree = []
    tree_pins = {}
    for index, pin, net in pins:
        tap = net
        while not tree_of.get(tap) and tap in drivers and BUFFERS.match(instances[drivers[tap][0]][0]):
            tap = instances[drivers[tap][0]][1]["A"]
        trees = tree_of.get(tap, set())
        if len(trees) != 1:
            unobserved += not trees
            shared += len(trees) > 1
            pin_tree.append(-1)
            continue
        tree = next(iter(trees))
        pin_tree.append(tree)
        tree_pins.setdefault(tree, []).append(index)
        if tap == net:
            at_pin += 1
        else:
            behind.append((index, pin, net, tap, tree))
    largest = max((len(members) for members in tree_pins.values()), default=0)
    mixed = sum(len(set(members)) > 1 for members in tree_pins.values())
    empty = len(observers) - len(tree_pins)
    print(f"NOTE {len(observers)} observation registers, {len(pins)} SRAM input pins: {at_pin} read at the pin's "
          f"net, {len(behind)} behind buffers, {unobserved} unobserved, {shared} in several trees")
    for index, pin, net, tap, tree in behind:
        print(f"NOTE {SRAMS[index]} {pin}: the tree of {observers[tree]} reads {tap}, the pin {net}")

    # register values that the pattern sets
    targets = []
    missing = []
    collar_owned = []
    for number, (sram, parity, ones, zeros) in enumerate(COLLARS):
        found = []
        for value, prefixes in ((1, ones), (0, zeros)):
            for prefix in prefixes:
                matched = [name for name in where if name.startswith(prefix + "$")]
                if len(matched) == 1:
                    found.append((matched[0], value))
                else:
                    missing.append((f"collar{number}", f"{len(matched)}_flops_{prefix}"))
        collar_owned.append(len(found) == len(ones) + len(zeros))
        targets += found if collar_owned[-1] else []

    # collar pattern nets, among the nets that reach every write data pin of one parity of the SRAM
    # and none of the other: the collar's own register where it has one, else the controller's net.
    # That net reaches the most write data pins of all SRAMs, and so do the nets in front of it, so
    # of these the one nearest the pins is taken.
    def cone(net, limit):
        depths = {net: 0}
        frontier = [net]
        for depth in range(1, limit + 1):
            following = []
            for current in frontier:
                driver = drivers.get(current)
                if driver is None or instances[driver[0]][0].startswith(("SDF", "DFF", "ICG", "DLL", "DHL", "fake")):
                    continue
                for pin, cell_net in instances[driver[0]][1].items():
                    if pin not in OUTPUTS and cell_net not in depths:
                        depths[cell_net] = depth
                        following.append(cell_net)
            frontier = following
        return depths

    def reached(net, limit):
        nets = {net}
        frontier = [net]
        for _ in range(limit):
            following = []
            for current in frontier:
                for name, _ in loads.get(current, []):
                    master, cell_pins = instances[name]
                    if master.startswith(("SDF", "DFF", "ICG", "DLL", "DHL", "fake")):
                        continue
                    for pin, cell_net in cell_pins.items():
                        if pin in OUTPUTS and cell_net not in nets:
                            nets.add(cell_net)
                            following.append(cell_net)
            frontier = following
        return nets

    data_nets = {net for _, pin, net in pins if pin.startswith("wd_in")}
    faults = []
    for index, sram in enumerate(SRAMS):
        nets = {pin: net for owner, pin, net in pins if owner == index}
        number = next(number for number, (owner, pin, _) in enumerate(pins) if owner == index
                      and pin == PIN_FAULTS[index])
        faults.append(("pin", f"pin{index}", f"{sram}.{PIN_FAULTS[index]}", nets[PIN_FAULTS[index]],
                       pin_tree[number]))
    for number, (sram, parity, _, _) in enumerate(COLLARS):
        index = SRAMS.index(sram)
        data = [(int(re.search(r"\d+", pin).group()), net) for owner, pin, net in pins
                if owner == index and pin.startswith("wd_in")]
        wanted = [cone(net, 8) for bit, net in data if bit % 2 == parity]
        others = set()
        for bit, net in data:
            if bit % 2 != parity:
                others |= set(cone(net, 8))
        common = set(wanted[0])
        for depths in wanted[1:]:
            common &= set(depths)
        common -= others
        if not common:
            missing.append((f"collar{number}", "no_pattern_net"))
            continue
        if not collar_owned[number]:
            continue
        registered = sorted(item for item in common if item in drivers
                            and instances[drivers[item][0]][0].startswith(("SDF", "DFF")))
        reach = {item: len(reached(item, 8) & data_nets) for item in common}
        net = registered[0] if registered else min(common, key=lambda item: (-reach[item],
                                                                              max(depths[item] for depths in wanted),
                                                                              item))
        driver = drivers.get(net, ("undriven", ""))
        print(f"NOTE collar{number}: {net}, driven by {driver[0]} {driver[1]}, reaches the {len(wanted)} "
              f"{'odd' if parity else 'even'} write data pins of {sram} and none of the others, and "
              f"{reach[net]} write data pins of all SRAMs")
        faults.append(("collar", f"collar{number}", f"{sram}.wd_in_{'odd' if parity else 'even'}", net, -1))
    for index in range(len(SRAMS)):
        first = next((item for item in behind if item[0] == index), None)
        if first is not None:
            _, pin, net, _, tree = first
            faults.append(("pin", f"behind{index}", f"{SRAMS[index]}.{pin}", net, tree))

    # random fill, the same for every load
    rng = random.Random(SEED)
    with open(os.path.join(args.out, "pattern.mem"), "w") as stream:
        for _ in range(edges):
            stream.write("".join(str(rng.getrandbits(1)) for _ in range(args.chains)) + "\n")

    observer_count = max(1, len(observers))
    target_count = max(1, len(targets))
    with open(os.path.join(args.out, "sram_inputs_load.svh"), "w") as header:
        header.write("// written by tb/netlist/sram_inputs_load.py for one netlist\n")
        header.write(f"localparam int SHIFT_EDGES = {edges};\n")
        header.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n"
                     % (args.chains, ", ".join(str(len(order)) for order in traced)))
        header.write(f"localparam int PINS = {len(pins)};\n")
        header.write("localparam int PIN_TREE [PINS] = '{%s};\n" % ", ".join(str(tree) for tree in pin_tree))
        header.write("localparam int PIN_SRAM [PINS] = '{%s};\n" % ", ".join(str(index) for index, _, _ in pins))
        header.write("wire [PINS-1:0] pin_net = {%s};\n"
                     % ", ".join(reference(net) for _, _, net in reversed(pins)))

        # the observation registers, with the sample of the unload that shows each
        header.write(f"localparam int OBSERVERS = {len(observers)};\n")
        header.write(f"localparam int OBSERVER_SLOTS = {observer_count};\n")
        chain_of = [where[name][0] for name in observers] or [0]
        sample_of = [len(traced[where[name][0]]) - 1 - where[name][1] for name in observers] or [0]
        parity_of = [traced[where[name][0]][-1][1] ^ where[name][2] ^ 1 ^ out_parity[where[name][0]]
                     for name in observers] or [0]
        header.write("localparam int OBSERVER_CHAIN [OBSERVER_SLOTS] = '{%s};\n" % ", ".join(map(str, chain_of)))
        header.write("localparam int OBSERVER_SAMPLE [OBSERVER_SLOTS] = '{%s};\n" % ", ".join(map(str, sample_of)))
        header.write("localparam bit OBSERVER_PARITY [OBSERVER_SLOTS] = '{%s};\n" % ", ".join(map(str, parity_of)))
        header.write("localparam string OBSERVER_NAMES [OBSERVER_SLOTS] = '{%s};\n"
                     % ", ".join(f"\"{name}\"" for name in observers or ["none"]))
        probes = ", ".join(f"dut.\\{name} .D" for name in reversed(observers)) or "1'b0"
        header.write(f"wire [OBSERVER_SLOTS-1:0] observer_d = {{{probes}}};\n")

        # structure of the trees
        header.write(f"localparam int TREE_PINS_AT_NET = {at_pin};\n")
        header.write(f"localparam int TREE_PINS_BEHIND = {len(behind)};\n")
        header.write(f"localparam int TREE_PINS_NONE = {unobserved};\n")
        header.write(f"localparam int TREE_PINS_SHARED = {shared};\n")
        header.write(f"localparam int TREE_LARGEST = {largest};\n")
        header.write(f"localparam int TREE_MIXED = {mixed};\n")
        header.write(f"localparam int TREE_EMPTY = {empty};\n")

        # runs: fault-free, each fault, fault-free again
        runs = [("free", "free0", "none", None, -1)] + faults + [("free", "free1", "none", None, -1)]
        header.write(f"localparam int RUNS = {len(runs)};\n")
        header.write("localparam string RUN_KIND [RUNS] = '{%s};\n" % ", ".join(f"\"{run[0]}\"" for run in runs))
        header.write("localparam string RUN_LABEL [RUNS] = '{%s};\n" % ", ".join(f"\"{run[1]}\"" for run in runs))
        header.write("localparam string RUN_PIN [RUNS] = '{%s};\n" % ", ".join(f"\"{run[2]}\"" for run in runs))
        header.write("localparam string RUN_NET [RUNS] = '{%s};\n"
                     % ", ".join(f"\"{run[3] or 'none'}\"" for run in runs))
        header.write("localparam int RUN_TREE [RUNS] = '{%s};\n" % ", ".join(str(run[4]) for run in runs))
        probes = ", ".join(reference(run[3]) if run[3] else "1'b0" for run in reversed(runs))
        header.write(f"wire [RUNS-1:0] fault_net = {{{probes}}};\n")
        header.write("task automatic force_fault(input int run, input logic value);\n  case (run)\n")
        for number, run in enumerate(runs):
            if run[3]:
                net = reference(run[3])
                header.write(f"    {number}: if (value) force {net} = 1'b1; else force {net} = 1'b0;\n")
        header.write("    default: ;\n  endcase\nendtask\n")
        header.write("task automatic release_fault(input int run);\n  case (run)\n")
        for number, run in enumerate(runs):
            if run[3]:
                header.write(f"    {number}: release {reference(run[3])};\n")
        header.write("    default: ;\n  endcase\nendtask\n")
        reasons = {}
        for check, reason in missing:
            reasons[check] = reasons.get(check, []) + [reason]
        missing = [(check, ",".join(items)) for check, items in reasons.items()]
        header.write(f"localparam int MISSING = {len(missing)};\n")
        header.write("localparam string MISSING_CHECK [MISSING > 0 ? MISSING : 1] = '{%s};\n"
                     % ", ".join(f"\"{check}\"" for check, _ in missing or [("none", "")]))
        header.write("localparam string MISSING_REASON [MISSING > 0 ? MISSING : 1] = '{%s};\n"
                     % ", ".join(f"\"{reason}\"" for _, reason in missing or [("none", "none")]))

        # ownership registers, set by the bench in the load
        header.write(f"localparam int TARGETS = {target_count};\n")
        header.write("localparam int TARGET_CHAIN [TARGETS] = '{%s};\n"
                     % ", ".join(str(where[name][0]) for name, _ in targets) if targets else
                     "localparam int TARGET_CHAIN [TARGETS] = '{0};\n")
        header.write("localparam int TARGET_EDGE [TARGETS] = '{%s};\n"
                     % ", ".join(str(edges - where[name][1]) for name, _ in targets) if targets else
                     "localparam int TARGET_EDGE [TARGETS] = '{1};\n")
        header.write("localparam bit TARGET_PARITY [TARGETS] = '{%s};\n"
                     % ", ".join(str(where[name][2]) for name, _ in targets) if targets else
                     "localparam bit TARGET_PARITY [TARGETS] = '{0};\n")
        value = "".join(str(value) for _, value in reversed(targets)) or "0"
        care = "1" * len(targets) or "0"
        header.write(f"localparam bit [TARGETS-1:0] TARGET_VALUE = {target_count}'b{value};\n")
        header.write(f"localparam bit [TARGETS-1:0] TARGET_CARE = {target_count}'b{care};\n")
        header.write("localparam string TARGET_NAMES [TARGETS] = '{%s};\n"
                     % ", ".join(f"\"{name}\"" for name, _ in targets or [("none", 0)]))
        probes = ", ".join(f"dut.\\{name} .QN" for name, _ in reversed(targets)) or "1'b1"
        header.write(f"wire [TARGETS-1:0] target_qn = {{{probes}}};\n")
        header.write("localparam string SRAM_NAMES [%d] = '{%s};\n"
                     % (len(SRAMS), ", ".join(f"\"{name}\"" for name in SRAMS)))

    with open(os.path.join(args.out, "plusargs.txt"), "w") as plusargs:
        plusargs.write(f"+pattern={os.path.abspath(os.path.join(args.out, 'pattern.mem'))}\n")
    for _, label, pin, net, tree in faults:
        tree_name = observers[tree] if tree >= 0 else "no register"
        print(f"NOTE {label}: {pin} on net {net}, tree of {tree_name}")
    for check, reason in missing:
        print(f"NOTE {check}: {reason}")
    print(f"CHECK sram_inputs_load.trace {args.chains}_chains,{edges}_edges,{len(observers)}_observers,"
          f"{len(faults)}_faults,{len(targets)}_targets listed PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
