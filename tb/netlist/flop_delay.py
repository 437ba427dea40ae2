#!/usr/bin/env python3
"""Gives the data flops of a cell model file a clock-to-output delay, in place."""

import argparse
import re
import sys

# the divider flops (DFFHQN) make the divided clocks and the clock gates make gated clocks, so
# they stay at zero delay; a data flop whose clock passes through them must still see the old
# value of a flop on the core clock at their shared edge, as the balanced tree gives in silicon
DATA_FLOPS = re.compile(r"^(SDF|DFFASR)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models")
    parser.add_argument("--delay", default="0.020", help="in ns, the models' time unit")
    args = parser.parse_args()

    text = open(args.models).read()
    changed = []

    def delay(match):
        body = match.group(0)
        name = match.group(1)
        if not DATA_FLOPS.match(name):
            return body
        body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({args.delay}) (\2, ", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"flop_delay: {count} output buffers in {name}")
        changed.append(name)
        return body

    text = re.sub(r"^module\s+(\w+).*?^endmodule", delay, text, flags=re.S | re.M)
    if not changed:
        raise SystemExit(f"flop_delay: no data flops in {args.models}")
    open(args.models, "w").write(text)
    print(f"NOTE clock-to-output delay of {args.delay} ns in {len(changed)} flop models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
