#!/usr/bin/env python3
"""Writes the coefficient words, scan patterns and probes of the netlist bench of the SRAMs in test mode."""

import argparse
import os
import random
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
sys.path.insert(0, here)
from scan_chains import read_netlist, read_report  # noqa: E402
from scan_load import trace_parities  # noqa: E402

SRAMS = [
    "u_search.u_twiddle.u_macro",
    "u_search.u_buffer0.u_macro",
    "u_search.u_buffer1.u_macro",
    "u_search.u_buffer2.u_macro",
    "u_search.u_buffer3.u_macro",
    "u_carrier0.u_coeffs.u_macro",
    "u_carrier1.u_coeffs.u_macro",
    "u_carrier0.u_history.u_macro",
    "u_carrier1.u_history.u_macro",
]

# carrier and word of the write that each pattern sets up, in sets 0 to 2 and a free word
PATTERNS = [(0, 3), (1, 14), (0, 27), (1, 31)]

WORDS = 32
SEED = 2021


def coefficient_words(rng):
    """Distinct 46-bit words for both carriers, with distinct low and high halves."""
    words = []
    lows = set()
    highs = set()
    while len(words) < 2 * WORDS:
        value = rng.getrandbits(46)
        low, high = value & 0xFFFFFFFF, value >> 32
        if low in lows or high in highs or high == 0:
            continue
        lows.add(low)
        highs.add(high)
        words.append(value)
    return words


def pattern_registers(carrier, word, data):
    """Register values that hold a high-half write of one coefficient word, with no load or access running."""
    registers = {
        "u_axi_regs.aw_held": (1, 1),
        "u_axi_regs.aw_address": (12, (0x404 if carrier == 0 else 0x504) + 8 * word),
        "u_axi_regs.w_held": (1, 1),
        "u_axi_regs.w_data": (32, data >> 32),
        "u_axi_regs.w_strb": (4, 0xF),
        "u_axi_regs.bvalid_q": (1, 0),
        "u_axi_regs.coef_load": (1, 0),
        "u_axi_regs.ar_held": (1, 0),
        "u_axi_regs.read_state": (2, 0),
        f"u_axi_regs.staging{carrier}_low": (32, data & 0xFFFFFFFF),
    }
    for each in range(2):
        for name in ("load_pending", "load_active", "capture_valid", "ack_q", "staged_toggle",
                     "access_wait", "coef_done"):
            registers[f"u_carrier{each}.{name}"] = (1, 0)

    # no memory test: the coefficient collars pass the functional access, and the AXI side takes it
    registers["u_mbist_bb.busy"] = (1, 0)
    registers["u_mbist_bb.owned"] = (7, 0)
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains-report", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist, "copper_dfe")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "masters.txt"), "w") as masters:
        masters.write("\n".join(sorted({master for master, _ in instances.values()})) + "\n")

    # the nine SRAMs and their clock pins
    for name in SRAMS:
        if name not in instances or not instances[name][0].startswith("fakeram") or "clk" not in instances[name][1]:
            print(f"CHECK test_mode_load.sram {name} no_macro_with_clk FAIL")
            return 1

    # chains traced from scan_in and held to the listing
    listed = read_report(args.chains_report, args.chains)
    traced = [trace_parities(instances, aliases, chain) for chain in range(args.chains)]
    failures = 0
    for chain in range(args.chains):
        names = [name for name, _ in traced[chain]]
        if names != listed[chain]:
            print(f"CHECK test_mode_load.chain{chain} traced_{len(names)}_flops listed_{len(listed[chain])} FAIL")
            failures += 1
    if failures:
        return 1
    where = {}
    for chain in range(args.chains):
        for position, (name, parity) in enumerate(traced[chain]):
            where[name] = (chain, position, parity)
    edges = max(len(order) for order in traced)

    # words written before the test, and the write of each pattern, whose data differs in every bit
    rng = random.Random(SEED)
    words = coefficient_words(rng)
    patterns = []
    for carrier, word in PATTERNS:
        data = ~words[carrier * WORDS + word] & ((1 << 46) - 1)
        patterns.append((carrier, word, data, pattern_registers(carrier, word, data)))

    # flops of every register that a pattern sets, bit by bit
    bit_name = re.compile(r"^(.*?)(?:\[(\d+)\])?\$")
    flops = {}
    for name in where:
        match = bit_name.match(name)
        if match:
            flops.setdefault(match.group(1), {})[int(match.group(2)) if match.group(2) else None] = name
    widths = {}
    for _, _, _, registers in patterns:
        widths.update({register: width for register, (width, _) in registers.items()})
    targets = []
    for register, width in widths.items():
        expected = [None] if width == 1 else list(range(width))
        found = flops.get(register, {})
        if sorted(found, key=lambda bit: -1 if bit is None else bit) != expected:
            print(f"CHECK test_mode_load.{register} {len(found)}_flops_on_chains {width} FAIL")
            return 1
        targets += [(register, bit or 0, found[bit]) for bit in expected]

    # random fill for every pattern and the unload, with the targets set by the bench
    with open(os.path.join(args.out, "patterns.mem"), "w") as stream:
        for _ in range(len(patterns) + 1):
            for _ in range(edges):
                stream.write("".join(str(rng.getrandbits(1)) for _ in range(args.chains)) + "\n")
    with open(os.path.join(args.out, "words.mem"), "w") as stream:
        stream.write("".join(f"{value:012x}\n" for value in words))

    with open(os.path.join(args.out, "test_mode_load.svh"), "w") as header:
        header.write("// written by tb/netlist/test_mode_load.py for one netlist\n")
        header.write(f"localparam int PATTERNS = {len(patterns)};\n")
        header.write(f"localparam int SHIFT_EDGES = {edges};\n")
        header.write(f"localparam int TARGETS = {len(targets)};\n")
        header.write(f"localparam int WORDS = {WORDS};\n")
        header.write("localparam int PATTERN_CARRIER [PATTERNS] = '{%s};\n"
                     % ", ".join(str(carrier) for carrier, _, _, _ in patterns))
        header.write("localparam int PATTERN_WORD [PATTERNS] = '{%s};\n"
                     % ", ".join(str(word) for _, word, _, _ in patterns))
        header.write("localparam logic [45:0] PATTERN_DATA [PATTERNS] = '{%s};\n"
                     % ", ".join(f"46'h{data:012x}" for _, _, data, _ in patterns))
        header.write("localparam int TARGET_CHAIN [TARGETS] = '{%s};\n"
                     % ", ".join(str(where[name][0]) for _, _, name in targets))
        header.write("localparam int TARGET_EDGE [TARGETS] = '{%s};\n"
                     % ", ".join(str(edges - where[name][1]) for _, _, name in targets))
        header.write("localparam bit TARGET_PARITY [TARGETS] = '{%s};\n"
                     % ", ".join(str(where[name][2]) for _, _, name in targets))
        values = []
        cares = []
        for _, _, _, registers in patterns:
            value = "".join(str((registers[register][1] >> bit) & 1) if register in registers else "0"
                            for register, bit, _ in reversed(targets))
            care = "".join("1" if register in registers else "0" for register, bit, _ in reversed(targets))
            values.append(f"{len(targets)}'b{value}")
            cares.append(f"{len(targets)}'b{care}")
        header.write("localparam bit [TARGETS-1:0] TARGET_VALUE [PATTERNS] = '{%s};\n" % ", ".join(values))
        header.write("localparam bit [TARGETS-1:0] TARGET_CARE [PATTERNS] = '{%s};\n" % ", ".join(cares))
        header.write("localparam string TARGET_NAMES [TARGETS] = '{%s};\n"
                     % ", ".join(f"\"{name}\"" for _, _, name in targets))
        pins = ", ".join(f"dut.\\{name} .QN" for _, _, name in reversed(targets))
        header.write(f"wire [TARGETS-1:0] target_qn = {{{pins}}};\n")
        clocks = ", ".join(f"dut.\\{name} .clk" for name in reversed(SRAMS))
        header.write(f"wire [{len(SRAMS) - 1}:0] sram_clock = {{{clocks}}};\n")
        enables = ", ".join(f"dut.\\{name} .ce_in" for name in reversed(SRAMS))
        header.write(f"wire [{len(SRAMS) - 1}:0] sram_enable = {{{enables}}};\n")
        header.write("localparam string SRAM_NAMES [%d] = '{%s};\n"
                     % (len(SRAMS), ", ".join(f"\"{name}\"" for name in SRAMS)))

    with open(os.path.join(args.out, "plusargs.txt"), "w") as plusargs:
        plusargs.write(f"+patterns={os.path.abspath(os.path.join(args.out, 'patterns.mem'))}\n"
                       f"+words={os.path.abspath(os.path.join(args.out, 'words.mem'))}\n")
    for carrier, word, data, _ in patterns:
        print(f"NOTE pattern writes {data:012x} to carrier {carrier} word {word}")
    print(f"CHECK test_mode_load.trace {args.chains}_chains,{edges}_edges,{len(targets)}_targets,"
          f"{len(patterns)}_patterns listed PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
