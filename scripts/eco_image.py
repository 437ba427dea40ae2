import argparse
import re
import sys

import klayout.db as db

from handoff_image import INK, MACRO_COLOR, UNITS, Drawing, note_source, read_cells

ECO_COLOR = 0xd62728
KEPT_COLOR = 0xc6dbef


def added_cells(path):
    # "added NAME MASTER at X Y, D um from its load" lines of the ECO stage's cell report
    added = []
    pattern = re.compile(r"^added (\S+) (\S+) at ([-0-9.]+) ([-0-9.]+),")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                added.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
    return added


def main():
    parser = argparse.ArgumentParser(description="Draw the cells that an ECO added, among the cells it kept.")
    parser.add_argument("cells", help="cell list of the ECO's final database, from flow/handoff_cells.tcl")
    parser.add_argument("report", help="the ECO stage's cell report")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=4.0)
    args = parser.parse_args()

    die, cells, macros, pins = read_cells(args.cells)
    added = added_cells(args.report)
    if not added:
        sys.exit(f"eco_image: no added cells in {args.report}")

    # each added cell is the cell of the list whose lower left corner is its location
    corners = {(round(box.left, 3), round(box.bottom, 3)): box for unit, box in cells}
    boxes = []
    for name, master, x, y in added:
        box = corners.get((round(x, 3), round(y, 3)))
        if box is None:
            sys.exit(f"eco_image: {name} at {x} {y} is not in {args.cells}")
        boxes.append(box)

    window = db.DBox()
    for box in boxes:
        window += box
    window = window.enlarged(args.margin, args.margin) & die

    drawing = Drawing()
    kept_layer = drawing.layer(KEPT_COLOR)
    macro_layer = drawing.layer(MACRO_COLOR)
    eco_layer = drawing.layer(ECO_COLOR)
    ink_layer = drawing.layer(INK)

    for unit, box in cells:
        if box.overlaps(window):
            drawing.box(kept_layer, box)
    for name, box in macros:
        if box.overlaps(window):
            drawing.box(macro_layer, box & window)
    for box in boxes:
        drawing.box(eco_layer, box)

    # legend above the window, one entry a row
    size = window.width() / 45
    entries = [(eco_layer, f"{len(boxes)} cells added by the ECO"),
               (kept_layer, "cells of release 1.0, all kept in place"), (macro_layer, "SRAM macro")]
    for row, (layer, text) in enumerate(entries):
        y = window.top + (len(entries) - row + 0.5) * 2 * size
        drawing.box(layer, db.DBox(window.left, y - size / 2, window.left + 2 * size, y + size / 2))
        drawing.label(text, size, window.left + 2.6 * size, y, align="left")
    top = window.top + (len(entries) + 0.5) * 2 * size
    line = size / 8
    for edge in (db.DBox(window.left, window.bottom, window.right, window.bottom + line),
                 db.DBox(window.left, window.top - line, window.right, window.top),
                 db.DBox(window.left, window.bottom, window.left + line, window.top),
                 db.DBox(window.right - line, window.bottom, window.right, window.top)):
        drawing.box(ink_layer, edge)

    frame = db.DBox(window.left, window.bottom, window.right, top + 1.5 * size)
    height = drawing.save(args.png, frame, args.width)
    note_source(args.png, f"drawn by scripts/eco_image.py from {args.cells} and {args.report}")
    print(f"image: {args.png}, {args.width} x {height} px, {len(boxes)} added cells in "
          f"({window.left:.1f} {window.bottom:.1f}) - ({window.right:.1f} {window.top:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
