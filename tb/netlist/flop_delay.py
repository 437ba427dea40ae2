#!/usr/bin/env python3
"""Gives the data flops of a cell model file a clock-to-output delay, in place."""

import argparse
import re
import sys

# the divider flops (DFFHQN) make the divided clocks and the clock gates make gated clocks, so
# they stay at zero delay; a data flop whose clock passes through them must still see the old
# value of a flop on the core clock at their shared edge, as the balanced tree gives in silicon
DATA_FLOPS = re.compile(r"^(SDF|DFFASR)")

# a synthesized netlist keeps its registers in plain flops, which can share the divider's model,
# so there every flop is delayed and the two divider instances take a zero-delay twin of theirs
EVERY_FLOP = re.compile(r"^(SDF|DFF)")
DIVIDERS = re.compile(r"^(\s*)(\w+)(\s+\\?u_clock_reset\.u_div[24]\.u_cell\s)", re.M)
TWIN_SUFFIX = "_divider"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models")
    parser.add_argument("--delay", default="0.020", help="in ns, the models' time unit")
    parser.add_argument("--netlist", nargs=2, metavar=("SYNTHESIZED", "COPY"),
                        help="a synthesized netlist, copied with the divider flops on their twin models")
    args = parser.parse_args()

    text = open(args.models).read()
    flops = DATA_FLOPS
    twins = []
    if args.netlist:
        source, copy = args.netlist
        masters = set()

        def rename(match):
            masters.add(match.group(2))
            return match.group(1) + match.group(2) + TWIN_SUFFIX + match.group(3)

        netlist, count = DIVIDERS.subn(rename, open(source).read())
        if count != 2:
            raise SystemExit(f"flop_delay: {count} divider flops in {source}, expected 2")
        for master in sorted(masters):
            model = re.search(rf"^module\s+{master}\b.*?^endmodule\n", text, flags=re.S | re.M)
            if model is None:
                raise SystemExit(f"flop_delay: no model of {master} in {args.models}")
            twins.append(re.sub(rf"^module\s+{master}\b", f"module {master}{TWIN_SUFFIX}", model.group(0)))
        open(copy, "w").write(netlist)
        flops = EVERY_FLOP
    changed = []

    def delay(match):
        body = match.group(0)
        name = match.group(1)
        if not flops.match(name):
            return body
        body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({args.delay}) (\2, ", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"flop_delay: {count} output buffers in {name}")
        changed.append(name)
        return body

    text = re.sub(r"^module\s+(\w+).*?^endmodule", delay, text, flags=re.S | re.M)
    if not changed:
        raise SystemExit(f"flop_delay: no data flops in {args.models}")
    open(args.models, "w").write(text + "".join("\n" + twin for twin in twins))
    print(f"NOTE clock-to-output delay of {args.delay} ns in {len(changed)} flop models"
          + (f", {len(twins)} divider twins at zero delay" if twins else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
