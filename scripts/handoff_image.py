import argparse
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# units in the order of the data flow, west to east, then the blocks beside it
UNITS = [
    ("u_adc_capture", "ADC capture", 0xd62728),
    ("u_if_mixer", "IF mixer", 0xff7f0e),
    ("u_halfband1", "first halfband", 0xbcbd22),
    ("u_halfband2", "second halfband", 0x2ca02c),
    ("u_search", "acquisition search", 0x17becf),
    ("u_pilot_loop", "pilot loop", 0x1f77b4),
    ("u_carrier0", "carrier 0", 0x9467bd),
    ("u_carrier1", "carrier 1", 0xe377c2),
    ("u_output_lanes", "framer lanes", 0x393b79),
    ("u_axi_regs", "AXI4-Lite registers", 0x8c564b),
    ("u_clock_reset", "clocks and resets", 0xe6ab02),
    ("u_mbist_bb", "BIST on clk_bb", 0x66a61e),
    ("u_mbist_core", "BIST on clk_core", 0x1b9e77),
    ("collars", "collars, observation", 0xff1493),
    ("clock tree", "clock tree buffers", 0x636363),
    ("spare cells", "spare cell clusters", 0x000000),
]
MACRO_COLOR = 0xd9d9d9
INK = 0x000000
PAPER = 0xffffff

# ports by edge, named where they leave the block
EDGE_LABELS = {
    "west": "ADC samples, clocks, reset",
    "north": "AXI4-Lite and axi_aclk",
    "east": "framer lanes and frm_clk",
    "south": "scan ports",
}


def read_cells(path):
    die = None
    cells, macros, pins = [], [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"handoff_image: {path} line {number} unread")
            kind, name = fields[0], fields[1]
            box = db.DBox(*map(float, fields[2:]))
            if kind == "die":
                die = box
            elif kind == "cell":
                cells.append((name, box))
            elif kind == "macro":
                macros.append((name, box))
            elif kind == "pin":
                pins.append((name, box))
    if die is None or not cells or not macros or not pins:
        sys.exit(f"handoff_image: {path} lacks the die, cells, macros or pins")
    return die, cells, macros, pins


class Drawing:
    # labels use KLayout's scalable sans font, whose glyphs are at most 0.9 of their height wide
    FONT = 2
    GLYPH = 0.9

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("handoff")
        self.layers = []
        self.texts = self.layout.layer(1000, 0)

    def layer(self, color):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, color))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text_width(self, text, height):
        return self.GLYPH * height * len(text)

    def label(self, text, height, x, y, rotate=False, backing=None, align="center"):
        label = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        label.size = height
        label.font = self.FONT
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.texts).insert(label)
        if backing is not None:
            width = self.text_width(text, height)
            start = {"left": x, "center": x - width / 2, "right": x - width}[align]
            self.box(backing, db.DBox(start - 0.4, y - height * 0.7, start + width + 0.4, y + height * 0.7))

    def save(self, path, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.set_config("text-font", str(self.FONT))
        index = view.show_layout(self.layout, False)
        view.active_cellview().cell = self.top
        for layer, color in self.layers + [(self.texts, INK)]:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(width * window.height() / window.width()))
        view.save_image_with_options(path, width, height, 1, 2, 0, window, False)
        return height


def note_source(path, text):
    # a tEXt chunk after the header names the generator, since the picture is committed
    with open(path, "rb") as stream:
        data = stream.read()
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 4 + 4 + 13 + 4
    with open(path, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description="Draw the hand-off picture: units, SRAMs and pins.")
    parser.add_argument("cells", help="cell list from flow/handoff_cells.tcl")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    die, cells, macros, pins = read_cells(args.cells)
    drawing = Drawing()

    # later layers are drawn over earlier ones
    unit_layers = {unit: drawing.layer(color) for unit, name, color in UNITS}
    other_layer = drawing.layer(0xbdbdbd)
    macro_layer = drawing.layer(MACRO_COLOR)
    backing_layer = drawing.layer(PAPER)
    ink_layer = drawing.layer(INK)

    missing = sorted({unit for unit, box in cells if unit not in unit_layers and unit != "other"})
    if missing:
        sys.exit(f"handoff_image: cells of an unknown unit: {' '.join(missing)}")

    # cells are widened a little, so that a unit reads as one area across the gaps left by fill
    for unit, box in cells:
        if unit != "spare cells":
            drawing.box(unit_layers.get(unit, other_layer), box.enlarged(0.15, 0.0))

    # spare cells last and larger, so that each cluster shows as a mark
    for unit, box in cells:
        if unit == "spare cells":
            drawing.box(unit_layers[unit], box.enlarged(0.8, 0.6))

    line = 0.3
    for edge in (db.DBox(die.left, die.bottom, die.right, die.bottom + line),
                 db.DBox(die.left, die.top - line, die.right, die.top),
                 db.DBox(die.left, die.bottom, die.left + line, die.top),
                 db.DBox(die.right - line, die.bottom, die.right, die.top)):
        drawing.box(ink_layer, edge)

    height = 2.2
    for name, box in macros:
        drawing.box(macro_layer, box)
        drawing.box(ink_layer, db.DBox(box.left, box.bottom, box.right, box.bottom + 0.15))
        drawing.box(ink_layer, db.DBox(box.left, box.top - 0.15, box.right, box.top))
        drawing.box(ink_layer, db.DBox(box.left, box.bottom, box.left + 0.15, box.top))
        drawing.box(ink_layer, db.DBox(box.right - 0.15, box.bottom, box.right, box.top))
        label = name.removesuffix(".u_macro")
        width = drawing.text_width(label, height)
        if width + 1.0 <= box.width():
            drawing.label(label, height, box.center().x, box.center().y)
        elif width + 1.0 <= box.height():
            drawing.label(label, height, box.center().x, box.center().y, rotate=True)
        else:
            # too small for its name: the label stands under or over it, toward the middle of the die
            y = box.bottom - height if box.center().y > die.center().y else box.top + height
            if box.left + width <= die.right:
                drawing.label(label, height, box.left, y, backing=backing_layer, align="left")
            else:
                drawing.label(label, height, box.right, y, backing=backing_layer, align="right")

    mark = 1.2
    for name, box in pins:
        centre = box.center()
        drawing.box(ink_layer, db.DBox(centre.x - mark / 2, centre.y - mark / 2, centre.x + mark / 2, centre.y + mark / 2))

    margin = 6.0
    size = 2.8
    drawing.label(EDGE_LABELS["north"], size, die.center().x, die.top + margin / 2)
    drawing.label(EDGE_LABELS["south"], size, die.center().x, die.bottom - margin / 2)
    drawing.label(EDGE_LABELS["west"], size, die.left - margin / 2, die.center().y, rotate=True)
    drawing.label(EDGE_LABELS["east"], size, die.right + margin / 2, die.center().y, rotate=True)

    # legend under the die, four entries a row
    entries = [(name, unit_layers[unit]) for unit, name, color in UNITS] + [("SRAM macro", macro_layer)]
    columns = 4
    pitch_x = (die.width() + 2 * margin) / columns
    pitch_y = 5.0
    top = die.bottom - margin - 3.5
    for index, (name, layer) in enumerate(entries):
        row, column = divmod(index, columns)
        x = die.left - margin + column * pitch_x + 2.0
        y = top - row * pitch_y
        drawing.box(layer, db.DBox(x, y - 1.6, x + 5.0, y + 1.6))
        drawing.label(name, size, x + 6.5, y, align="left")
    rows = (len(entries) + columns - 1) // columns
    bottom = top - (rows - 1) * pitch_y - pitch_y
    window = db.DBox(die.left - margin, bottom, die.right + margin, die.top + margin)
    height = drawing.save(args.png, window, args.width)
    note_source(args.png, f"drawn by scripts/handoff_image.py from {args.cells}, the cell list of the final database")
    print(f"image: {args.png}, {args.width} x {height} px, {len(cells)} cells, {len(macros)} macros, {len(pins)} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
