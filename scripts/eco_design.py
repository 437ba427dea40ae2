#!/usr/bin/env python3
"""Write the design file of a patched copy of the RTL: each RTL path is moved under the copy, and
the bench, model and specification stay the design's own."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file of the frozen design")
parser.add_argument("copy", help="folder that holds the patched rtl/")
parser.add_argument("output")
args = parser.parse_args()

design = json.load(open(args.design))
copy = pathlib.Path(args.copy)


def moved(path):
    moved_path = copy / path
    if not moved_path.exists():
        raise SystemExit("eco_design: %s is not in the copy" % moved_path)
    return str(moved_path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
