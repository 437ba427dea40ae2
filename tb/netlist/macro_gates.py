#!/usr/bin/env python3
"""Copies a final netlist with the nine macro gates reconnected, for the bench of the SRAMs in test mode."""

import argparse
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
sys.path.insert(0, here)
from scan_chains import read_netlist  # noqa: E402
from test_mode_load import SRAMS  # noqa: E402

# SE and the term that closes ENA, for each way of connecting a macro gate
MODES = {
    "scan_en": ("scan_en", None),
    "scan_en_only": ("1'b0", "scan_en"),
    "test_mode": ("1'b0", "test_mode"),
}
BUFFERS = re.compile(r"^(BUF|HB)")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*|\d+'b[01]", name) else "\\" + name + " "


def connect(statement, pin, net):
    text, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, lambda _: f".{pin}({escaped(net)})", statement)
    if count != 1:
        raise SystemExit(f"macro_gates: {count} {pin} pins in {statement.split()[1]}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--mode", choices=sorted(MODES), required=True)
    args = parser.parse_args()

    instances, _ = read_netlist(args.netlist, "copper_dfe")
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("GCLK", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name

    # the gate behind each SRAM clock pin, through plain buffers at most
    gates = []
    for sram in SRAMS:
        master, pins = instances.get(sram, ("", {}))
        if "clk" not in pins or "ce_in" not in pins:
            raise SystemExit(f"macro_gates: no SRAM {sram} with clk and ce_in")
        net = pins["clk"]
        while net in drivers and BUFFERS.match(instances[drivers[net]][0]):
            net = instances[drivers[net]][1]["A"]
        gate = drivers.get(net)
        if gate is None or not instances[gate][0].startswith("ICG"):
            raise SystemExit(f"macro_gates: the clock of {sram} comes from no clock gate")
        gates.append((sram, gate, pins["ce_in"]))

    text = open(args.netlist).read()
    test_enable, closing = MODES[args.mode]
    declarations = []
    cells = []

    # names of new nets and cells, clear of any that an earlier copy added
    edit = 0
    while re.search(r"\bmacro_gate%d_" % edit, text):
        edit += 1
    stem = f"macro_gate{edit}"
    for index, (sram, gate, enable) in enumerate(gates):
        match = re.search(r"(?:^|\s)%s\s*\(" % re.escape(escaped(gate).rstrip()), text)
        if match is None:
            raise SystemExit(f"macro_gates: no statement of {gate}")
        start = match.start()
        end = text.index(";", start)
        statement = text[start:end]
        if closing is not None:
            inverted = f"{stem}_{index}_closing_n"
            gated = f"{stem}_{index}_enable"
            declarations += [f" wire {inverted};", f" wire {gated};"]
            cells.append(f" INVx1_ASAP7_75t_R {stem}_{index}_inverter (.A({closing}), .Y({inverted}));")
            cells.append(f" AND2x2_ASAP7_75t_R {stem}_{index}_and (.A({escaped(enable)}), .B({inverted}), "
                         f".Y({gated}));")
            enable = gated
        statement = connect(connect(statement, "ENA", enable), "SE", test_enable)
        text = text[:start] + statement + text[end:]
        print(f"NOTE {gate} of {sram}: ENA from {enable}, SE {test_enable}")

    # new nets go ahead of the first net declaration, new cells ahead of the end of the module
    if cells:
        first_wire = re.search(r"^ *wire\b", text, re.M)
        if first_wire is None:
            raise SystemExit("macro_gates: no net declaration")
        text = text[:first_wire.start()] + "\n".join(declarations) + "\n" + text[first_wire.start():]
        top = re.search(r"\bmodule\s+copper_dfe\b", text)
        end = text.index("endmodule", top.end())
        text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    open(args.copy, "w").write(text)
    print(f"NOTE {len(gates)} macro gates connected as {args.mode} in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
