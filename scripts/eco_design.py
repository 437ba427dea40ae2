#!/usr/bin/env python3
"""Write the design file of a patched source copy: every source path is moved under the copy."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file of the frozen design")
parser.add_argument("copy", help="folder that holds the patched rtl, tb, model and tests")
parser.add_argument("output")
parser.add_argument("--plusarg", action="append", default=[], help="appended to every bench run")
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
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench.get("data") or []]
bench["plusargs"] = [" ".join([run] + args.plusarg) for run in bench["plusargs"]]
design["spec"] = design["spec"]
design["model"] = moved(design["model"])

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
