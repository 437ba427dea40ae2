#!/usr/bin/env python3
"""Compares the signal pins of two DEFs, the PIN sections of two LEFs, or a DEF's signal pins with a
pin placement written by pins_from_def.py, shape for shape."""

import argparse
import re
import sys


def def_pins(path):
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"compare_pins: no PINS section in {path}")
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        if "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins[name] = (direction.group(1) if direction else "", tuple(shapes), tuple(places))
    return pins


def lef_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        pins[match.group(1)] = re.sub(r"\s+", " ", match.group(2)).strip()
    return pins


def placed_pins(path):
    """A DEF's signal pins as centre and size in microns, or those of a pin placement script."""
    if path.endswith(".tcl"):
        pins = {}
        for line in open(path):
            match = re.match(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                             r"-pin_size \{(\S+) (\S+)\}", line)
            if match:
                name, layer, *numbers = match.groups()
                pins[name] = (layer, *(round(float(number), 4) for number in numbers))
            elif line.strip() and not line.startswith("#"):
                sys.exit(f"compare_pins: unread line in {path}: {line.strip()}")
        return pins
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pins = {}
    for name, (direction, shapes, places) in def_pins(path).items():
        if len(shapes) != 1 or len(places) != 1:
            pins[name] = ("shapes", len(shapes), len(places))
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        x, y = int(places[0][0]), int(places[0][1])
        pins[name] = (layer, round((x + (x0 + x1) / 2) / dbu, 4), round((y + (y0 + y1) / 2) / dbu, 4),
                      round((x1 - x0) / dbu, 4), round((y1 - y0) / dbu, 4))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["def", "lef", "placement"])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    read = {"def": def_pins, "lef": lef_pins, "placement": placed_pins}[args.kind]
    reference = read(args.reference)
    candidate = read(args.candidate)
    if not reference:
        print(f"CHECK pins.{args.kind} no_pins FAIL")
        return 1
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    changed = sorted(name for name in set(reference) & set(candidate) if reference[name] != candidate[name])
    for name in (missing + extra + changed)[:10]:
        print(f"NOTE {name}: {reference.get(name)} against {candidate.get(name)}")
    status = "PASS" if not (missing or extra or changed) else "FAIL"
    print(f"CHECK pins.{args.kind} {len(reference)}_pins,{len(missing)}_missing,{len(extra)}_extra,"
          f"{len(changed)}_changed equal {status}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
