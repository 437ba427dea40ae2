#!/usr/bin/env python3
"""Masks that a metal-only change altered, from two DEF files of the same design.

Each net's wiring is read as a set of statements (a path or a patch with its layer and vias). A
statement found in one file only changes its layer and, for each via, the cut layer and the metal
layers on both sides. Fails where a held layer changed, where a clock net's wiring changed, where
the special wiring or the placed cells differ, or where either file can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict

VIA = re.compile(r"^VIA(\d)(\d)")


def fail(message):
    print(f"MASKS FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            fail(f"{path} has no {name} section")
        sections[name] = match.group(1)
    return sections


def nets(section):
    """name -> (is clock, set of wiring statements)"""
    found = {}
    for entry in re.split(r";\s*\n", section):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        clock = "+ USE CLOCK" in entry
        statements = set()
        at = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
        if at:
            wiring = entry[at.start():]
            for part in re.split(r"\bNEW\b", re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", "", wiring)):
                part = " ".join(part.split())
                if part:
                    statements.add(part)
        found[name] = (clock, statements)
    return found


def layers_of(statement):
    words = statement.split()
    touched = {words[0]}
    for word in words[1:]:
        match = VIA.match(word)
        if match:
            lower, upper = match.groups()
            touched |= {f"V{lower}", f"M{lower}", f"M{upper}"}
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--hold", nargs="*", default=[], help="layers that must not change")
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    failures = []

    if before["COMPONENTS"] != after["COMPONENTS"]:
        failures.append("the placed cells differ")
    if before["SPECIALNETS"] != after["SPECIALNETS"]:
        failures.append("the special wiring differs")

    nets_before = nets(before["NETS"])
    nets_after = nets(after["NETS"])
    changed_layers = defaultdict(int)
    changed_nets = []
    for name in sorted(set(nets_before) | set(nets_after)):
        clock_before, wiring_before = nets_before.get(name, (False, set()))
        clock_after, wiring_after = nets_after.get(name, (False, set()))
        difference = wiring_before ^ wiring_after
        if not difference:
            continue
        layers = set()
        for statement in difference:
            for layer in layers_of(statement):
                changed_layers[layer] += 1
                layers.add(layer)
        kind = "new" if name not in nets_before else "removed" if name not in nets_after else "changed"
        changed_nets.append((name, kind, len(wiring_before - wiring_after), len(wiring_after - wiring_before), layers))
        if clock_before or clock_after:
            failures.append(f"clock net {name} changed")

    print(f"masks: {args.before} against {args.after}")
    print(f"masks: {len(changed_nets)} nets with changed wiring")
    for name, kind, removed, added, layers in changed_nets:
        print(f"net {name} {kind}: {removed} statements removed, {added} added, on {' '.join(sorted(layers))}")
    order = sorted(changed_layers, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 99))
    print("layers changed: " + (" ".join(f"{layer}({changed_layers[layer]})" for layer in order) or "none"))
    held = [layer for layer in order if layer in args.hold]
    if held:
        failures.append("held layers changed: " + " ".join(held))
    if not changed_nets:
        failures.append("no wiring changed, so the two files are the same layout")
    if failures:
        fail("; ".join(failures))
    print(f"MASKS PASS {len(order)} masks changed, none of {' '.join(args.hold) or 'no held layer'}")


if __name__ == "__main__":
    main()
