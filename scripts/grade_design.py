#!/usr/bin/env python3
"""Write the design description of another speed grade: design.json with the core clock's period and
target set to the grade's, and nothing else changed. The sign-off command runs the bench with
+period_ns taken from the first clock, so each grade's configuration names its own description.

usage: grade_design.py DESIGN_JSON PERIOD_NS OUT_JSON
"""
import json
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, period, out = argv[1], float(argv[2]), argv[3]
    design = json.load(open(source))
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk_core":
        sys.exit(f"grade_design: {source} has no clk_core as its first clock")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main(sys.argv)
