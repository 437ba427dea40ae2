import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, merging the cell layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("top")
    parser.add_argument("lyt", help="technology file, for the layer map and reader options")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--black-box", default="^$", help="cells that may stay without a layout")
    args = parser.parse_args()

    # the technology file names its LEF files relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with a warning only, so the LEF files are given in full here
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    # the cells' LEF views give way to their layouts, which join them by name
    masters = lef_macros(args.lefs)
    used = sorted(cell.name for cell in layout.each_cell() if cell.name in masters)
    for name in used:
        layout.cell(name).clear()
    for gds in args.cells:
        layout.read(gds)

    black_box = re.compile(args.black_box)
    empty = [name for name in used if layout.cell(name).is_empty()]
    missing = [name for name in empty if not black_box.search(name)]
    if missing:
        sys.exit("def2gds: cells without a layout: " + " ".join(missing))

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.gds_file)
    boxes = " ".join(empty) or "none"
    print(f"gds: {args.gds_file}, {len(used)} cells, empty black boxes: {boxes}")


if __name__ == "__main__":
    main()
