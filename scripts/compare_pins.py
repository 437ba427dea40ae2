#!/usr/bin/env python3
"""Compares the signal pins of two DEFs, the PIN sections of two LEFs, or a DEF's signal pins with a
pin placement written by pins_from_def.py, shape for shape; or the names, order, directions and
edges of a LEF's or a DEF's pins with a listing that the 'list' kind writes from a LEF."""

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


def lef_sides(path):
    """A LEF's pins in their order, each with its direction and the edge that its shapes touch."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"compare_pins: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", match.group(2))
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2))]
        pins.append((match.group(1), direction.group(1) if direction else "-", edge(rects, width, height)))
    return pins


def def_sides(path):
    """A DEF's signal pins in their order, each with its direction and edge."""
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    pins = []
    for name, (direction, shapes, places) in def_pins(path).items():
        rects = []
        for (layer, x0, y0, x1, y1), (x, y, orient) in zip(shapes, places):
            if orient != "N":
                sys.exit(f"compare_pins: pin {name} of {path} has orientation {orient}")
            rects.append(((int(x) + int(x0)) / dbu, (int(y) + int(y0)) / dbu,
                          (int(x) + int(x1)) / dbu, (int(y) + int(y1)) / dbu))
        pins.append((name, direction, edge(rects, width, height)))
    return pins


def edge(rects, width, height):
    if len(rects) > 1:
        return "straps"
    if not rects:
        return "no_shape"
    x0, y0, x1, y1 = rects[0]
    touches = [side for side, on in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                      ("north", y1 >= height)) if on]
    return touches[0] if len(touches) == 1 else "inside" if not touches else "corner"


def read_listing(path):
    pins = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"compare_pins: unread line in {path}: {line.strip()}")
        pins.append(tuple(fields))
    return pins


def compare_sides(kind, listing, candidate):
    reference = read_listing(listing)
    if kind == "lef":
        found = lef_sides(candidate)
    else:
        # a DEF's signal pins: the supply pins, whose LEF shapes are straps, are left out
        found = def_sides(candidate)
        reference = [pin for pin in reference if pin[2] != "straps"]
    if not reference:
        print(f"CHECK pin_order.{kind} no_pins FAIL")
        return 1
    names = [pin[0] for pin in reference]
    found_names = [pin[0] for pin in found]
    missing = sorted(set(names) - set(found_names))
    extra = sorted(set(found_names) - set(names))
    common = [name for name in names if name in set(found_names)]
    order_ok = common == [name for name in found_names if name in set(names)]
    by_name = {pin[0]: pin for pin in found}
    changed = [pin[0] for pin in reference if pin[0] in by_name and by_name[pin[0]] != pin]
    for name in (missing + extra + changed)[:10]:
        print(f"NOTE {name}: {next((pin for pin in reference if pin[0] == name), None)} against {by_name.get(name)}")
    ok = not (missing or extra or changed) and order_ok
    print(f"CHECK pin_order.{kind} {len(reference)}_pins,{len(missing)}_missing,{len(extra)}_extra,"
          f"{len(changed)}_changed,order_{'kept' if order_ok else 'changed'} equal {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["def", "lef", "placement", "list", "sides_lef", "sides_def"])
    parser.add_argument("reference")
    parser.add_argument("candidate", nargs="?")
    args = parser.parse_args()

    if args.kind == "list":
        for name, direction, side in lef_sides(args.reference):
            print(name, direction, side)
        return 0
    if args.candidate is None:
        parser.error("a candidate is needed")
    if args.kind.startswith("sides_"):
        return compare_sides(args.kind[6:], args.reference, args.candidate)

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
