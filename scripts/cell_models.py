#!/usr/bin/env python3
"""Writes a run-time model file for the ASAP7 cells that a netlist uses, in every threshold flavour."""

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("masters", help="one cell master a line")
    parser.add_argument("output")
    parser.add_argument("--models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    # the kit ships RVT models only; LVT and SLVT cells have the same function
    modules = {}
    primitives = {}
    files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise SystemExit(f"cell_models: no ASAP7 models in {args.models}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.S | re.M)

            # the timing checks drove the delayed copies of the inputs; without them they follow the pins
            delayed = sorted(set(re.findall(r"\bdelayed_([A-Za-z0-9]+)\b(?!__)", body)))
            follow = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
            body = re.sub(r"^endmodule", follow + "endmodule", body, flags=re.M)
            modules.setdefault(match.group(1), body)

    wanted = [line.strip() for line in open(args.masters) if line.strip()]
    missing = []
    out = ["`timescale 1ns/1ps"]
    out.extend(primitives.values())
    for master in wanted:
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            continue
        base, flavour = match.groups()
        if base in modules:
            out.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules[base], count=1))
        elif PHYSICAL.match(base):
            out.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    if missing:
        raise SystemExit("cell_models: no model for " + " ".join(missing))
    with open(args.output, "w") as stream:
        stream.write("\n\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
