import argparse
import bisect
import struct
import sys
import zlib

BAND = 10.0
NEAR_FULL = 0.9

PAPER = (255, 255, 255)
INK = (0, 0, 0)
EDGE = (0, 90, 200)
NO_CAPACITY = (150, 150, 150)
OVERFLOW = (90, 0, 60)
# usage stops of the scale; above 1.0 a gcell takes OVERFLOW
SCALE = [(0.0, (255, 255, 255)), (0.5, (255, 225, 40)), (1.0, (210, 0, 0))]


class InputError(Exception):
    pass


def fail(message):
    print(f"CHECK congestion_map FAIL: {message}")
    sys.exit(1)


def numbers(fields, path, number, kind=int):
    try:
        return [kind(field) for field in fields]
    except ValueError:
        raise InputError(f"{path} line {number}: {' '.join(fields)} is not a number") from None


def read_grid(path):
    grid = {"layers": {}, "srams": {}, "blockages": [], "gcells": {}}
    fields_of = {"units": 2, "die": 5, "core": 5, "gcells": 6, "routing_layers": 3, "layer": 7, "tracks": 5,
                 "sram": 7, "sram_pins": 4, "blockage": 7}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "other_layers":
                grid["other_layers"] = set(fields[1:])
                continue
            if kind not in fields_of or len(fields) != fields_of[kind]:
                raise InputError(f"{path} line {number} unread: {line.strip()}")
            if kind == "units":
                grid["units"] = numbers(fields[1:], path, number)[0]
                if grid["units"] <= 0:
                    raise InputError(f"{path} line {number}: units {grid['units']}")
            elif kind in ("die", "core"):
                grid[kind] = numbers(fields[1:], path, number)
            elif kind == "gcells":
                if fields[1] not in ("x", "y"):
                    raise InputError(f"{path} line {number}: gcell axis {fields[1]}")
                origin, size, count, end = numbers(fields[2:], path, number)
                if size <= 0 or count < 1 or end <= origin + (count - 1) * size:
                    raise InputError(f"{path} line {number}: gcells {fields[2:]} make no grid")
                grid["gcells"][fields[1]] = [origin + index * size for index in range(count)] + [end]
            elif kind == "routing_layers":
                grid["routing_layers"] = fields[1:]
            elif kind == "layer":
                if fields[2] not in ("horizontal", "vertical"):
                    raise InputError(f"{path} line {number}: direction {fields[2]}")
                pitch, width, spacing = numbers(fields[3:6], path, number)
                adjustment = numbers(fields[6:], path, number, float)[0]
                if not 0.0 <= adjustment < 1.0:
                    raise InputError(f"{path} line {number}: adjustment {adjustment}")
                grid["layers"][fields[1]] = {"direction": fields[2], "pitch": pitch, "width": width,
                                             "spacing": spacing, "adjustment": adjustment, "tracks": []}
            elif kind == "tracks":
                if fields[1] not in grid["layers"]:
                    raise InputError(f"{path} line {number}: tracks of an unknown layer {fields[1]}")
                origin, count, step = numbers(fields[2:], path, number)
                grid["layers"][fields[1]]["tracks"].extend(origin + index * step for index in range(count))
            elif kind == "sram":
                grid["srams"][fields[1]] = {"master": fields[2], "box": numbers(fields[3:], path, number), "pins": {}}
            elif kind == "sram_pins":
                if fields[1] not in grid["srams"] or fields[2] not in ("west", "east", "south", "north"):
                    raise InputError(f"{path} line {number} unread: {line.strip()}")
                grid["srams"][fields[1]]["pins"][fields[2]] = numbers(fields[3:], path, number)[0]
            elif kind == "blockage":
                if fields[1] not in grid["layers"]:
                    raise InputError(f"{path} line {number}: blockage on {fields[1]}, not a routing layer")
                grid["blockages"].append((fields[1], *numbers(fields[2:6], path, number)))

    for key in ("units", "die", "core", "routing_layers", "other_layers"):
        if key not in grid:
            raise InputError(f"{path} has no {key} line")
    if set(grid["gcells"]) != {"x", "y"}:
        raise InputError(f"{path} lacks a gcells line for x or y")
    for name in grid["routing_layers"]:
        if name not in grid["layers"]:
            raise InputError(f"{path}: routing layer {name} has no layer line")
    for name, layer in grid["layers"].items():
        if not layer["tracks"]:
            raise InputError(f"{path}: layer {name} has no tracks")
        layer["tracks"].sort()
    if {layer["direction"] for layer in grid["layers"].values()} != {"horizontal", "vertical"}:
        raise InputError(f"{path}: the routing layers do not have both directions")
    if not grid["srams"]:
        raise InputError(f"{path} names no SRAM")
    for name, sram in grid["srams"].items():
        if not sram["pins"]:
            raise InputError(f"{path}: SRAM {name} has no pin side")
    return grid


def read_guides(path, grid):
    """Per layer, the count of nets whose guides cover each gcell, and of those whose guides
    cross it, which span two gcells or more."""
    xs, ys = grid["gcells"]["x"], grid["gcells"]["y"]
    columns, rows = len(xs) - 1, len(ys) - 1
    names = list(grid["layers"])
    index_of = {name: index for index, name in enumerate(names)}
    demand = [[0] * (columns * rows) for name in names]
    crossing = [[0] * (columns * rows) for name in names]
    stats = {"nets": 0, "rectangles": 0, "left_out": {}}

    def edge(bounds, value, number):
        position = bisect.bisect_left(bounds, value)
        if position == len(bounds) or bounds[position] != value:
            raise InputError(f"{path} line {number}: {value} is off the gcell grid")
        return position

    def add(cells, counts):
        for key in cells:
            layer, cell = divmod(key, columns * rows)
            counts[layer][cell] += 1

    net = None
    cells, crossed = set(), set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if net is None:
                if len(fields) != 1:
                    raise InputError(f"{path} line {number}: a net name was expected, not {line.strip()}")
                net = fields[0]
                opened = False
            elif not opened:
                if fields != ["("]:
                    raise InputError(f"{path} line {number}: '(' was expected after net {net}")
                opened = True
            elif fields == [")"]:
                add(cells, demand)
                add(crossed, crossing)
                cells, crossed = set(), set()
                stats["nets"] += 1
                net = None
            else:
                if len(fields) != 5:
                    raise InputError(f"{path} line {number} unread: {line.strip()}")
                x0, y0, x1, y1 = numbers(fields[:4], path, number)
                layer = fields[4]
                stats["rectangles"] += 1
                left, right = edge(xs, x0, number), edge(xs, x1, number)
                bottom, top = edge(ys, y0, number), edge(ys, y1, number)
                if left >= right or bottom >= top:
                    raise InputError(f"{path} line {number}: empty rectangle")
                if layer not in index_of:
                    if layer not in grid["other_layers"]:
                        raise InputError(f"{path} line {number}: unknown layer {layer}")
                    stats["left_out"][layer] = stats["left_out"].get(layer, 0) + 1
                    continue
                base = index_of[layer] * columns * rows
                through = right - left > 1 or top - bottom > 1
                for row in range(bottom, top):
                    start = base + row * columns
                    cells.update(range(start + left, start + right))
                    if through:
                        crossed.update(range(start + left, start + right))
    if net is not None:
        raise InputError(f"{path} ends inside the guides of net {net}")
    if stats["nets"] == 0:
        raise InputError(f"{path} holds no guides")
    return demand, crossing, stats


def merged(intervals):
    intervals.sort()
    result = []
    for low, high in intervals:
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def capacity_of(grid):
    """Per layer, the tracks through each gcell that a wire can use, after the layer's adjustment.

    A track is lost to a gcell only where a blockage covers it from one side of the gcell to the
    other: in a gcell that a SRAM covers in part, the pins' wires still reach the free part.
    """
    xs, ys = grid["gcells"]["x"], grid["gcells"]["y"]
    columns, rows = len(xs) - 1, len(ys) - 1
    capacities = []
    for name, layer in grid["layers"].items():
        horizontal = layer["direction"] == "horizontal"
        across, along = (ys, xs) if horizontal else (xs, ys)
        tracks = layer["tracks"]

        # a blockage takes every track whose wire would come within spacing of it
        reach = layer["width"] / 2 + layer["spacing"]
        blocked = {}
        for blockage in grid["blockages"]:
            if blockage[0] != name:
                continue
            x0, y0, x1, y1 = blockage[1:]
            low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
            first = bisect.bisect_right(tracks, low - reach)
            last = bisect.bisect_left(tracks, high + reach)
            for track in range(first, last):
                blocked.setdefault(track, []).append((start, end))

        lanes = [0.0] * (len(across) - 1)
        for track in tracks:
            lane = bisect.bisect_right(across, track) - 1
            if 0 <= lane < len(lanes):
                lanes[lane] += 1.0
        free = [[lanes[lane]] * (len(along) - 1) for lane in range(len(lanes))]
        for track, intervals in blocked.items():
            lane = bisect.bisect_right(across, tracks[track]) - 1
            if not 0 <= lane < len(lanes):
                continue
            for start, end in merged(intervals):
                first = max(bisect.bisect_left(along, start), 0)
                for step in range(first, len(along) - 1):
                    if along[step + 1] > end:
                        break
                    free[lane][step] -= 1.0

        share = 1.0 - layer["adjustment"]
        capacity = [0.0] * (columns * rows)
        for lane in range(len(lanes)):
            for step in range(len(along) - 1):
                row, column = (lane, step) if horizontal else (step, lane)
                capacity[row * columns + column] = max(free[lane][step], 0.0) * share
        capacities.append(capacity)
    return capacities


def usage_by_direction(grid, demand, capacity):
    cells = len(demand[0])
    result = {}
    for direction in ("horizontal", "vertical"):
        indices = [index for index, layer in enumerate(grid["layers"].values()) if layer["direction"] == direction]
        needed = [sum(demand[index][cell] for index in indices) for cell in range(cells)]
        offered = [sum(capacity[index][cell] for index in indices) for cell in range(cells)]
        usage = []
        for need, offer in zip(needed, offered):
            if offer > 0:
                usage.append(need / offer)
            else:
                usage.append(float("inf") if need else None)
        result[direction] = {"usage": usage, "demand": sum(needed), "capacity": sum(offered)}
    worse = []
    for first, second in zip(result["horizontal"]["usage"], result["vertical"]["usage"]):
        known = [value for value in (first, second) if value is not None]
        worse.append(max(known) if known else None)
    result["worse"] = {"usage": worse}
    return result


def summary(values, what):
    known = [value for value in values if value is not None]
    finite = [value for value in known if value != float("inf")]
    if not finite:
        raise InputError(f"no gcell of {what} has capacity")
    return {"max": max(known), "mean": sum(finite) / len(finite), "gcells": len(known),
            "near_full": sum(1 for value in known if value > NEAR_FULL),
            "over": sum(1 for value in known if value > 1.0),
            "no_capacity": sum(1 for value in known if value == float("inf"))}


def band_of(box, side, depth, die):
    x0, y0, x1, y1 = box
    band = {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
            "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[side]
    return (max(band[0], die[0]), max(band[1], die[1]), min(band[2], die[2]), min(band[3], die[3]))


def cells_in(box, xs, ys):
    x0, y0, x1, y1 = box
    columns = range(max(bisect.bisect_right(xs, x0) - 1, 0), min(bisect.bisect_left(xs, x1), len(xs) - 1))
    rows = range(max(bisect.bisect_right(ys, y0) - 1, 0), min(bisect.bisect_left(ys, y1), len(ys) - 1))
    return [row * (len(xs) - 1) + column for row in rows for column in columns]


def percent(value):
    return "inf" if value == float("inf") else f"{100 * value:.1f}%"


# 5 x 7 glyphs and two rows below the line, rows from the top, the leftmost column in bit 4
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30), "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8),
    "g": (0, 0, 15, 17, 17, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17), "i": (4, 0, 12, 4, 4, 4, 14),
    "j": (2, 0, 6, 2, 2, 2, 2, 18, 12), "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14),
    "m": (0, 0, 26, 21, 21, 17, 17), "n": (0, 0, 22, 25, 17, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14),
    "p": (0, 0, 30, 17, 17, 17, 30, 16, 16), "q": (0, 0, 15, 17, 17, 17, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 14, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
    "v": (0, 0, 17, 17, 17, 10, 4), "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (0, 0, 17, 17, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8), "%": (24, 25, 2, 4, 8, 19, 3),
    "_": (0, 0, 0, 0, 0, 0, 31), "-": (0, 0, 0, 31, 0, 0, 0), ">": (8, 4, 2, 1, 2, 4, 8),
    ":": (0, 12, 12, 0, 12, 12, 0), "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8),
    "/": (0, 1, 2, 4, 8, 16, 0), "=": (0, 0, 31, 0, 31, 0, 0), " ": (0, 0, 0, 0, 0, 0, 0),
}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(PAPER) * (width * height))

    def fill(self, x0, y0, x1, y1, color):
        x0, x1 = max(int(x0), 0), min(int(x1), self.width)
        if x1 <= x0:
            return
        row = bytes(color) * (x1 - x0)
        for y in range(max(int(y0), 0), min(int(y1), self.height)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, color, line=1, dash=0):
        if not dash:
            self.fill(x0, y0, x1, y0 + line, color)
            self.fill(x0, y1 - line, x1, y1, color)
            self.fill(x0, y0, x0 + line, y1, color)
            self.fill(x1 - line, y0, x1, y1, color)
            return
        for x in range(int(x0), int(x1), 2 * dash):
            self.fill(x, y0, min(x + dash, x1), y0 + line, color)
            self.fill(x, y1 - line, min(x + dash, x1), y1, color)
        for y in range(int(y0), int(y1), 2 * dash):
            self.fill(x0, y, x0 + line, min(y + dash, y1), color)
            self.fill(x1 - line, y, x1, min(y + dash, y1), color)

    @staticmethod
    def text_size(text, scale, rotate=False):
        width, height = (6 * len(text) - 1) * scale, 9 * scale
        return (height, width) if rotate else (width, height)

    def text(self, x, y, text, scale=2, color=INK, rotate=False):
        """Writes text with its top left corner at x, y; rotated text reads upward."""
        for position, char in enumerate(text.lower()):
            glyph = GLYPHS.get(char, (31, 17, 17, 17, 17, 17, 31))
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if not bits >> (4 - column) & 1:
                        continue
                    if rotate:
                        left = x + row * scale
                        top = y + (6 * len(text) - 2 - 6 * position - column) * scale
                    else:
                        left = x + (6 * position + column) * scale
                        top = y + row * scale
                    self.fill(left, top, left + scale, top + scale, color)

    def save(self, path, note):
        raw = bytearray()
        for y in range(self.height):
            raw.append(0)
            raw.extend(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"tEXt", b"Comment\0" + note.encode("latin-1")))
            stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            stream.write(chunk(b"IEND", b""))


def color_of(value):
    if value is None:
        return NO_CAPACITY
    if value > 1.0:
        return OVERFLOW
    for (low, first), (high, second) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return SCALE[-1][1]


def short_name(name):
    return ".".join(part.removeprefix("u_") for part in name.split(".") if part != "u_macro")


def draw(path, grid, worse, bands, width, note):
    xs, ys = grid["gcells"]["x"], grid["gcells"]["y"]
    die = grid["die"]
    margin, title_height, legend_height = 60, 50, 130
    scale = (width - 2 * margin) / (die[2] - die[0])
    map_height = round((die[3] - die[1]) * scale)
    canvas = Canvas(width, title_height + map_height + legend_height)
    top = title_height

    def px(x):
        return margin + (x - die[0]) * scale

    def py(y):
        return top + (die[3] - y) * scale

    # gcells, one pixel column and row at a time
    columns = len(xs) - 1
    column_of = [min(max(bisect.bisect_right(xs, die[0] + (x + 0.5) / scale) - 1, 0), columns - 1)
                 for x in range(width - 2 * margin)]
    for y in range(map_height):
        row = min(max(bisect.bisect_right(ys, die[3] - (y + 0.5) / scale) - 1, 0), len(ys) - 2)
        line = bytearray()
        for column in column_of:
            line.extend(color_of(worse[row * columns + column]))
        start = ((top + y) * width + margin) * 3
        canvas.pixels[start:start + len(line)] = line
    canvas.frame(px(die[0]) - 1, py(die[3]) - 1, px(die[2]) + 1, py(die[1]) + 1, INK)

    # SRAMs, their pin edges and the bands in front of them
    for name, sram in grid["srams"].items():
        x0, y0, x1, y1 = sram["box"]
        canvas.frame(px(x0), py(y1), px(x1), py(y0), INK, line=2)
        for side in sram["pins"]:
            bx0, by0, bx1, by1 = bands[(name, side)]
            canvas.frame(px(bx0), py(by1), px(bx1), py(by0), EDGE, line=1, dash=4)
            edge = {"west": (px(x0) - 2, py(y1), px(x0) + 3, py(y0)), "east": (px(x1) - 3, py(y1), px(x1) + 2, py(y0)),
                    "south": (px(x0), py(y0) - 3, px(x1), py(y0) + 2),
                    "north": (px(x0), py(y1) - 2, px(x1), py(y1) + 3)}[side]
            canvas.fill(*edge, EDGE)

        # the label goes inside, upright or turned, or else beside the SRAM toward the middle
        label = short_name(name)
        inner = (px(x1) - px(x0) - 8, py(y0) - py(y1) - 8)
        placed = False
        for size, rotate in ((2, False), (2, True), (1, False), (1, True)):
            label_width, label_height = Canvas.text_size(label, size, rotate)
            if label_width <= inner[0] and label_height <= inner[1]:
                lx = (px(x0) + px(x1) - label_width) / 2
                ly = (py(y1) + py(y0) - label_height) / 2
                placed = True
                break
        if not placed:
            size, rotate = 2, False
            label_width, label_height = Canvas.text_size(label, size)
            lx = min(max(px(x0), margin), width - margin - label_width)
            ly = py(y0) + 6 if (y0 + y1) / 2 > (die[1] + die[3]) / 2 else py(y1) - label_height - 6
        canvas.fill(lx - 3, ly - 3, lx + label_width + 3, ly + label_height + 3, PAPER)
        canvas.text(int(lx), int(ly), label, size, INK, rotate)

    canvas.text(margin, 16, "usage per gcell after global route: demand / capacity, the worse of horizontal and vertical", 2)

    # scale and key
    bar_left, bar_top, bar_width, bar_height = margin, top + map_height + 24, 600, 22
    for x in range(bar_width):
        canvas.fill(bar_left + x, bar_top, bar_left + x + 1, bar_top + bar_height, color_of(x / (bar_width - 1)))
    canvas.frame(bar_left - 1, bar_top - 1, bar_left + bar_width + 1, bar_top + bar_height + 1, INK)
    for value in (0.0, 0.25, 0.5, 0.75, NEAR_FULL, 1.0):
        x = bar_left + round(value * (bar_width - 1))
        canvas.fill(x, bar_top + bar_height, x + 1, bar_top + bar_height + 6, INK)
        if value == NEAR_FULL:
            continue
        label = f"{round(100 * value)}%"
        label_width, label_height = Canvas.text_size(label, 2)
        canvas.text(x - label_width // 2, bar_top + bar_height + 10, label, 2)
    box_left = bar_left + bar_width + 30
    canvas.fill(box_left, bar_top, box_left + 40, bar_top + bar_height, OVERFLOW)
    canvas.text(box_left + 50, bar_top + 4, "above 100%", 2)
    canvas.fill(box_left, bar_top + 40, box_left + 40, bar_top + 40 + bar_height, NO_CAPACITY)
    canvas.text(box_left + 50, bar_top + 44, "no tracks", 2)
    key_left = box_left + 220
    canvas.frame(key_left, bar_top, key_left + 40, bar_top + bar_height, INK, line=2)
    canvas.text(key_left + 50, bar_top + 4, "sram", 2)
    canvas.fill(key_left, bar_top + 40 + bar_height // 2 - 2, key_left + 40, bar_top + 40 + bar_height // 2 + 3, EDGE)
    canvas.text(key_left + 50, bar_top + 44, "pin edge", 2)
    canvas.frame(key_left + 170, bar_top, key_left + 210, bar_top + bar_height, EDGE, line=1, dash=4)
    canvas.text(key_left + 220, bar_top + 4, f"band of {BAND:g} um", 2)
    canvas.save(path, note)
    return canvas.width, canvas.height


def main():
    parser = argparse.ArgumentParser(description="Congestion map and report from the route guides of global route.")
    parser.add_argument("guides", help="route guides of write_guides")
    parser.add_argument("grid", help="gcells, layers, SRAMs and blockages from flow/route_guides.tcl")
    parser.add_argument("png")
    parser.add_argument("report")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        grid = read_grid(args.grid)
        demand, crossing, stats = read_guides(args.guides, grid)
        capacity = capacity_of(grid)
        usage = usage_by_direction(grid, demand, capacity)
        figures = {direction: summary(usage[direction]["usage"], direction)
                   for direction in ("horizontal", "vertical", "worse")}

        units = grid["units"]
        xs, ys = grid["gcells"]["x"], grid["gcells"]["y"]
        bands, band_rows = {}, []
        for name, sram in sorted(grid["srams"].items()):
            for side, pins in sorted(sram["pins"].items()):
                band = band_of(sram["box"], side, BAND * units, grid["die"])
                cells = cells_in(band, xs, ys)
                if not cells:
                    raise InputError(f"the band in front of the {side} edge of {name} holds no gcell")
                bands[(name, side)] = band
                x0, y0, x1, y1 = sram["box"]
                length = (y1 - y0 if side in ("west", "east") else x1 - x0) / units
                row = [name, side, length, pins, len(cells)]
                for direction in ("horizontal", "vertical"):
                    figure = summary([usage[direction]["usage"][cell] for cell in cells], f"the band of {name}")
                    row += [figure["max"], figure["mean"]]
                band_rows.append(row)
    except (InputError, OSError) as error:
        fail(error)

    for direction in ("horizontal", "vertical"):
        if usage[direction]["capacity"] <= 0:
            fail(f"no {direction} capacity")

    # report
    size_x, size_y = (xs[1] - xs[0]) / units, (ys[1] - ys[0]) / units
    adjusted = [f"{name} {100 * layer['adjustment']:.0f}%" for name, layer in grid["layers"].items() if layer["adjustment"]]
    lines = [
        f"congestion after global route, from {args.guides} and {args.grid}",
        "written by scripts/congestion_map.py",
        "",
        f"gcells: {len(xs) - 1} x {len(ys) - 1}, {size_x:g} x {size_y:g} um (the last column and row reach the die edge)",
        f"routing layers: {grid['routing_layers'][0]} to {grid['routing_layers'][1]}; "
        f"layer adjustments: {', '.join(adjusted) if adjusted else 'none set'}",
        f"guides: {stats['nets']} nets, {stats['rectangles']} rectangles; left out, outside the routing layers: "
        + (", ".join(f"{count} on {layer}" for layer, count in sorted(stats["left_out"].items())) or "none"),
        "demand: nets whose guides cover the gcell on a layer, one per net and layer; crossing: those of them "
        "whose guide spans two gcells or more, without the via and pin guides of a single gcell",
        "capacity: tracks through the gcell, less those that a SRAM obstruction or a power wire, widened by half "
        "a wire and a spacing, covers from side to side, times one less the layer adjustment",
        "",
        f"{'layer':<8}{'direction':<12}{'capacity':>12}{'demand':>10}{'usage':>9}{'crossing':>10}{'usage':>9}",
    ]
    totals = [0.0, 0, 0]
    for index, (name, layer) in enumerate(grid["layers"].items()):
        offered, needed, crossed = sum(capacity[index]), sum(demand[index]), sum(crossing[index])
        totals = [totals[0] + offered, totals[1] + needed, totals[2] + crossed]
        shares = [percent(count / offered) if offered > 0 else "no tracks" for count in (needed, crossed)]
        lines.append(f"{name:<8}{layer['direction']:<12}{offered:>12.0f}{needed:>10}{shares[0]:>9}{crossed:>10}{shares[1]:>9}")
    offered, needed, crossed = totals
    lines.append(f"{'total':<20}{offered:>12.0f}{needed:>10}{percent(needed / offered):>9}{crossed:>10}"
                 f"{percent(crossed / offered):>9}")

    lines += ["", f"{'usage':<12}{'max':>9}{'mean':>9}{'gcells':>9}{'>90%':>8}{'>100%':>8}"]
    for direction in ("horizontal", "vertical", "worse"):
        figure = figures[direction]
        lines.append(f"{direction:<12}{percent(figure['max']):>9}{percent(figure['mean']):>9}{figure['gcells']:>9}"
                     f"{figure['near_full']:>8}{figure['over']:>8}")
    total = (len(xs) - 1) * (len(ys) - 1)
    lines.append(f"a gcell without tracks of a direction is left out of its figures, one with demand there counts "
                 f"above 100% and in none of the means: {total - figures['horizontal']['gcells']} horizontal and "
                 f"{total - figures['vertical']['gcells']} vertical left out, "
                 f"{figures['worse']['no_capacity']} with demand")

    lines += ["", f"SRAM pin edges: usage in the gcells that reach into a band {BAND:g} um deep in front of the edge, "
              "the gcells of the pins included", "",
              f"{'sram':<32}{'edge':<6}{'um':>6}{'pins':>6}{'gcells':>8}{'h max':>9}{'h mean':>9}{'v max':>9}{'v mean':>9}"]
    for name, side, length, pins, cells, h_max, h_mean, v_max, v_mean in band_rows:
        lines.append(f"{name:<32}{side:<6}{length:>6.1f}{pins:>6}{cells:>8}{percent(h_max):>9}{percent(h_mean):>9}"
                     f"{percent(v_max):>9}{percent(v_mean):>9}")

    note = f"drawn by scripts/congestion_map.py from {args.guides} and {args.grid}"
    try:
        width, height = draw(args.png, grid, usage["worse"]["usage"], bands, args.width, note)
        lines += ["", f"map: {args.png}, {width} x {height} px"]
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(error)

    worse = figures["worse"]
    print(f"congestion: horizontal max {percent(figures['horizontal']['max'])} mean {percent(figures['horizontal']['mean'])}, "
          f"vertical max {percent(figures['vertical']['max'])} mean {percent(figures['vertical']['mean'])}, "
          f"{worse['near_full']} gcells above 90%, {worse['over']} above 100%")
    print(f"congestion: {args.png} and {args.report} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
