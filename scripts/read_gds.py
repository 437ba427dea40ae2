import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Read a GDS view and report its top cell, layers and extent.")
    parser.add_argument("gds_file")
    parser.add_argument("top")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds_file)
    except RuntimeError as error:
        print(f"READ FAIL gds {args.gds_file}: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    print(f"READ gds {args.gds_file}: {layout.cells()} cells, database unit {layout.dbu} um, top cells {' '.join(tops)}")
    if tops != [args.top]:
        print(f"READ FAIL gds: the only top cell should be {args.top}")
        return 1

    top = layout.cell(args.top)
    box = top.dbbox()
    print(f"READ gds {args.top}: extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"{box.width():.3f} x {box.height():.3f} um")
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"READ gds layers ({len(layers)}): " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))
    if box.empty() or not layers:
        print("READ FAIL gds: the top cell is empty")
        return 1
    print("READ gds done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
