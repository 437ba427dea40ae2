#!/usr/bin/env python3
"""The worst setup and hold path of each mode and corner of a sign-off run, as the sign-off command
reported them (OUT/timing/MODE/CORNER/setup.rpt and hold.rpt), for the run records.

usage: worst_paths.py TIMING_DIR [LABEL]
It fails on a folder without reports, and on a report with no path whose slack it can read.
"""
import glob
import os
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        for line in block.splitlines():
            match = SLACK.match(line)
            if match:
                yield float(match.group(1)), block.rstrip()
                break


def main(argv):
    if len(argv) not in (2, 3):
        sys.exit(__doc__)
    label = argv[2] if len(argv) == 3 else argv[1]
    reports = sorted(glob.glob(os.path.join(argv[1], "*", "*", "setup.rpt")))
    if not reports:
        sys.exit(f"worst_paths: no MODE/CORNER/setup.rpt under {argv[1]}")
    print(f"Worst path of each mode, corner and check, from the sign-off command's timing reports ({label})")
    for setup in reports:
        folder = os.path.dirname(setup)
        mode, corner = os.path.basename(os.path.dirname(folder)), os.path.basename(folder)
        for check in ("setup", "hold"):
            report = os.path.join(folder, f"{check}.rpt")
            if not os.path.exists(report):
                sys.exit(f"worst_paths: {report} is missing")
            found = list(paths(open(report).read()))
            if not found:
                sys.exit(f"worst_paths: no path with a slack in {report}")
            slack, block = min(found, key=lambda item: item[0])
            print(f"\n==== {mode} {corner} {check}: worst slack {slack * 1000:.1f} ps, of {len(found)} paths in the report\n")
            print(block)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
