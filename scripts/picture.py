#!/usr/bin/env python3
"""Draw a routed DEF as a small picture: SRAMs, partitions, cell density by
unit, the main buses and the partition's pin bands, marked as generated."""

import argparse
import re
import struct
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

SKIPPED_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPEATERS = re.compile(r"^(BUF|HB|INV)")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW"}

PARTITION_UNITS = [
    ("input buffer", 0x4f9fd8, ("u_input_buffer.",)),
    ("working store", 0xe0b040, ("u_engine.g_store", "u_engine.g_column", "u_engine.u_exponent")),
    ("norm and reflector", 0x9f6fd0, ("u_engine.u_norm.", "u_engine.u_reflector.")),
    ("update array", 0xe0603a, ("u_engine.u_update.",)),
    ("result store", 0x50b070, ("u_result_store.",)),
    ("output engine", 0xd04090, ("u_output_engine.",)),
    ("feedthrough", 0x40c0c0, ("u_feedthrough.",)),
]
OTHER_LOGIC = 0xb4b4b4
TOP_CELLS = 0x767676
SRAM_COLOR = 0x6b5a2e
PARTITION_COLOR = 0xc8d6e8
BUSES = [
    ("ingress data", 0xff8c00),
    ("distribution", 0x00a040),
    ("results", 0xd00078),
]
PIN_BANDS = [
    (0x00a040, "in_"),
    (0x2060d0, "ft_"),
    (0xd00078, "out_"),
]
CONTROL_PINS = 0x202020
SPARE_COLOR = 0x000000
SPARE_TIE = re.compile(r"^spare_g\d+_tie$")
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def statements(lines, end):
    tokens = []
    for line in lines:
        if line.startswith(end):
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []


def point(tokens, index, previous):
    x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    while tokens[index] != ")":
        index += 1
    return (x, y), index + 1


def wire_segments(tokens):
    segments = []
    index = tokens.index("ROUTED") if "ROUTED" in tokens else len(tokens)
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_KEYWORDS:
            previous = None
            index += 2
        elif token == "(":
            here, index = point(tokens, index, previous)
            if previous is not None:
                segments.append((previous, here))
            previous = here
        elif token == "RECT":
            index += 7
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token == "+":
            previous = None
            index += 1
        else:
            index += 1
    return segments


def orient_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def read_def(path, keep_nets):
    design = {"components": {}, "pins": [], "nets": {}}
    lines = open(path)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] == "COMPONENTS":
            for tokens in statements(lines, "END COMPONENTS"):
                name, master = tokens[1].replace("\\", ""), tokens[2]
                for key in ("PLACED", "FIXED"):
                    if key in tokens:
                        at = tokens.index(key)
                        design["components"][name] = (master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
        elif words[0] == "PINS":
            for tokens in statements(lines, "END PINS"):
                if "SPECIAL" in tokens:
                    continue
                name, pending, index = tokens[1].replace("\\", ""), [], 2
                while index < len(tokens):
                    if tokens[index] == "LAYER":
                        pending.append([int(tokens[index + 3]), int(tokens[index + 4]),
                                        int(tokens[index + 7]), int(tokens[index + 8])])
                        index += 10
                    elif tokens[index] in ("PLACED", "FIXED"):
                        x, y = int(tokens[index + 2]), int(tokens[index + 3])
                        for box in pending:
                            design["pins"].append((name, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                        pending = []
                        index += 6
                    else:
                        index += 1
        elif words[0] == "NETS" and keep_nets:
            for tokens in statements(lines, "END NETS"):
                name = tokens[1].replace("\\", "")
                connections, index = [], 2
                while index < len(tokens) and tokens[index] == "(":
                    connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                    index += 4
                design["nets"][name] = (connections, tokens)
    return design


def bus_classes(design):
    components = design["components"]
    partitions = sorted((x, name) for name, (master, x, y, orient) in components.items() if master == "qrd_partition")
    west = {name for x, name in partitions if x == partitions[0][0]}
    classes, seeds, repeater_pins = {}, [], {}
    for net, (connections, tokens) in design["nets"].items():
        for instance, pin in connections:
            label = None
            master = components.get(instance, ("",))[0]
            if REPEATERS.match(master):
                repeater_pins[(instance, pin)] = net
            elif instance == "PIN" and pin.startswith("ingress_data"):
                label, upstream = 0, False
            elif instance == "PIN" and pin.startswith("egress_data"):
                label, upstream = 2, True
            elif master.startswith("fakeram") and pin.startswith("wd_in"):
                label, upstream = 0, True
            elif master == "qrd_partition" and re.match(r"(in_|ft_in)", pin):
                label, upstream = 1 if instance in west or pin.startswith("in_") else 2, True
            elif master == "qrd_partition" and re.match(r"(out_(valid|data|tag)|ft_out)", pin):
                label, upstream = 1 if instance in west and pin.startswith("ft_") else 2, False
            if label is not None:
                classes[net] = max(classes.get(net, label), label)
                seeds.append((net, upstream))

    # follow repeater chains away from the seed pin only, because scan
    # stitching hangs shift paths on the same drivers
    while seeds:
        net, upstream = seeds.pop()
        for instance, pin in design["nets"][net][0]:
            if pin == ("Y" if upstream else "A") and (instance, pin) in repeater_pins:
                other = repeater_pins.get((instance, "A" if upstream else "Y"))
                if other and other not in classes:
                    classes[other] = classes[net]
                    seeds.append((other, upstream))
    return classes


def density_map(design, sizes, units, tile):
    x0, y0, x1, y1 = design["die"]
    columns, rows = -(-(x1 - x0) // tile), -(-(y1 - y0) // tile)
    area = numpy.zeros((rows, columns))
    named = numpy.zeros((len(units), rows, columns))
    dbu = design["dbu"]
    for name, (master, x, y, orient) in design["components"].items():
        if SKIPPED_CELLS.match(master) or master.startswith("fakeram") or master == "qrd_partition":
            continue
        width, height = orient_size(*sizes[master], orient)
        row = min(rows - 1, int((y - y0 + height * dbu / 2) // tile))
        column = min(columns - 1, int((x - x0 + width * dbu / 2) // tile))
        area[row, column] += width * height
        for index, (label, color, prefixes) in enumerate(units):
            if name.startswith(prefixes):
                named[index, row, column] += 1
                break
    density = area / (tile / dbu) ** 2
    empty = [label for index, (label, color, prefixes) in enumerate(units) if not named[index].any()]
    if empty:
        raise SystemExit("no cell named for %s" % ", ".join(empty))

    if not units:
        return density, numpy.zeros((rows, columns), dtype=int)

    # each tile takes the unit that names most cells within a few tiles of it,
    # because only registers keep their hierarchical names
    reach = 2
    padded = numpy.pad(named, ((0, 0), (reach, reach), (reach, reach)))
    window = numpy.zeros_like(named)
    for dy in range(2 * reach + 1):
        for dx in range(2 * reach + 1):
            window += padded[:, dy:dy + rows, dx:dx + columns]
    unit = numpy.where(window.sum(axis=0) > 0, window.argmax(axis=0), len(units))
    return density, unit


def shade(color, level):
    red, green, blue = color >> 16, (color >> 8) & 255, color & 255
    mix = (0.55, 0.25, 0.0)[level]
    return (round(red + (255 - red) * mix) << 16) | (round(green + (255 - green) * mix) << 8) | round(blue + (255 - blue) * mix)


class Picture:
    def __init__(self, dbu, view, pixels):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.cell = self.layout.create_cell("picture")
        self.layers = []
        self.view = view
        self.pixels = pixels
        self.scale = view.width() / pixels
        self.font = db.TextGenerator.default_generator()

    def layer(self, color):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, color))
        return self.cell.shapes(index)

    def text(self, shapes, string, x, y, align="center", height=10):
        region = self.font.text(string, self.layout.dbu, height * self.scale * self.layout.dbu / self.font.dheight())
        box = region.bbox()
        dx = {"left": 0, "center": -box.width() // 2, "right": -box.width()}[align]
        region.move(int(x) - box.left + dx, int(y) - box.bottom - box.height() // 2)
        shapes.insert(region)

    def frame(self, shapes, box):
        line = max(1, round(self.scale))
        for edge in (db.Box(box.left, box.bottom, box.right, box.bottom + line),
                     db.Box(box.left, box.top - line, box.right, box.top),
                     db.Box(box.left, box.bottom, box.left + line, box.top),
                     db.Box(box.right - line, box.bottom, box.right, box.top)):
            shapes.insert(edge)

    def save(self, path):
        viewer = lay.LayoutView()
        viewer.set_config("background-color", "#ffffff")
        viewer.set_config("grid-visible", "false")
        cellview = viewer.show_layout(self.layout, False)
        viewer.max_hier()
        for index, color in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = cellview
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
            node.width = 0
            viewer.insert_layer(viewer.end_layers(), node)
        height = round(self.pixels * self.view.height() / self.view.width())
        viewer.save_image_with_options(path, self.pixels, height, 0, 3, 0, self.view.to_dtype(self.layout.dbu), False)


def tiles(picture, density, unit, colors, tile, origin, limits):
    for index, color in enumerate(colors):
        for level, (low, high) in enumerate(limits):
            region = db.Region()
            for row, column in zip(*numpy.nonzero((unit == index) & (density > low) & (density <= high))):
                x, y = origin[0] + int(column) * tile, origin[1] + int(row) * tile
                region.insert(db.Box(x, y, x + tile, y + tile))
            if not region.is_empty():
                picture.layer(shade(color, level)).insert(region.merged())


def legend(picture, items, x, y, right):
    labels = picture.layer(0x000000)
    scale = picture.scale
    start = x
    for label, color in items:
        width = picture.font.text(label.upper(), picture.layout.dbu, 9 * scale * picture.layout.dbu / picture.font.dheight()).bbox().width()
        if x + 14 * scale + width > right:
            x, y = start, y - 15 * scale
        picture.layer(color).insert(db.Box(int(x), int(y - 5 * scale), int(x + 10 * scale), int(y + 5 * scale)))
        picture.text(labels, label.upper(), x + 14 * scale, y, "left", 9)
        x += 14 * scale + width + 14 * scale


def macro_box(sizes, dbu, master, x, y, orient):
    width, height = orient_size(*sizes[master], orient)
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def draw_top(design, sizes, path, pixels):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    margin = (x1 - x0) // 160
    view = db.Box(x0 - margin, y0 - 14 * margin, x1 + margin, y1 + margin)
    picture = Picture(dbu, view, pixels)
    scale = picture.scale
    tile = round(2.0 * dbu)
    density, unit = density_map(design, sizes, [], tile)
    tiles(picture, density, unit, [TOP_CELLS], tile, (x0, y0), [(0, 0.3), (0.3, 0.6), (0.6, 99)])

    classes = bus_classes(design)
    empty = [label for index, (label, color) in enumerate(BUSES) if index not in classes.values()]
    if empty:
        raise SystemExit("no net found for %s" % ", ".join(empty))
    width = round(0.35 * scale)
    for index, (label, color) in enumerate(BUSES):
        shapes = picture.layer(color)
        for net, (connections, tokens) in design["nets"].items():
            if classes.get(net) == index:
                for start, end in wire_segments(tokens):
                    shapes.insert(db.Path([db.Point(*start), db.Point(*end)], width))

    srams = picture.layer(SRAM_COLOR)
    blocks = picture.layer(PARTITION_COLOR)
    sram_edges = picture.layer(0x3a300f)
    block_edges = picture.layer(0x5070a0)
    partitions = []
    for name, (master, x, y, orient) in sorted(design["components"].items()):
        if master.startswith("fakeram") or master == "qrd_partition":
            box = macro_box(sizes, dbu, master, x, y, orient)
            (srams if master.startswith("fakeram") else blocks).insert(box)
            picture.frame(sram_edges if master.startswith("fakeram") else block_edges, box)
            if master == "qrd_partition":
                partitions.append((name, orient, box))
    picture.frame(picture.layer(0x000000), db.Box(x0, y0, x1, y1))

    labels = picture.layer(0x1a2a50)
    for name, orient, box in partitions:
        picture.text(labels, "P%s  %s" % (name.rsplit("_", 1)[1], ORIENTATIONS[orient]), box.center().x, box.center().y, height=16)
    draw_spares(picture, design, dbu)
    items = [("SRAM", SRAM_COLOR), ("partition", PARTITION_COLOR), ("standard cells", shade(TOP_CELLS, 1))] + BUSES \
        + [("spare groups", SPARE_COLOR)]
    legend(picture, items, x0, y0 - 7 * margin, x1)
    picture.save(path)


# each spare group as a square of 4 um at its tie cell, larger than the group
# itself so that it shows at the picture's scale
def draw_spares(picture, design, dbu):
    half = 2 * dbu
    spares = picture.layer(SPARE_COLOR)
    for name, (master, x, y, orient) in design["components"].items():
        if SPARE_TIE.match(name):
            spares.insert(db.Box(x - half, y - half, x + half, y + half))


def draw_partition(design, sizes, path, pixels):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    side, below = (x1 - x0) // 8, (x1 - x0) // 9
    view = db.Box(x0 - side, y0 - below, x1 + side, y1 + (x1 - x0) // 100)
    picture = Picture(dbu, view, pixels)
    scale = picture.scale
    tile = round(1.08 * dbu)
    density, unit = density_map(design, sizes, PARTITION_UNITS, tile)
    colors = [color for label, color, prefixes in PARTITION_UNITS] + [OTHER_LOGIC]
    tiles(picture, density, unit, colors, tile, (x0, y0), [(0, 0.35), (0.35, 0.7), (0.7, 99)])

    srams = picture.layer(SRAM_COLOR)
    boxes = [macro_box(sizes, dbu, master, x, y, orient)
             for name, (master, x, y, orient) in sorted(design["components"].items()) if master.startswith("fakeram")]
    edges = picture.layer(0x3a300f)
    for box in boxes:
        srams.insert(box)
        picture.frame(edges, box)
    picture.frame(picture.layer(0x000000), db.Box(x0, y0, x1, y1))
    labels = picture.layer(0xffffff)
    for box in boxes:
        picture.text(labels, "SRAM", box.center().x, box.center().y)

    # pins stretched outward from their edge, so that each band reads as a bar
    reach = round(10 * scale)
    bands = [picture.layer(color) for color, prefix in PIN_BANDS]
    control = picture.layer(CONTROL_PINS)
    spans = {}
    for name, px0, py0, px1, py1 in design["pins"]:
        if px0 <= x0:
            edge, box, low, high = "west", db.Box(x0 - reach, py0, x0, py1), py0, py1
        elif px1 >= x1:
            edge, box, low, high = "east", db.Box(x1, py0, x1 + reach, py1), py0, py1
        elif py0 <= y0:
            edge, box, low, high = "south", db.Box(px0, y0 - reach, px1, y0), px0, px1
        else:
            edge, box, low, high = "north", db.Box(px0, y1, px1, y1 + reach), px0, px1
        band = None
        if edge in ("west", "east"):
            band = next(index for index, (color, prefix) in enumerate(PIN_BANDS) if name.startswith(prefix))
        (control if band is None else bands[band]).insert(box)
        label = "clock and control" if band is None else re.sub(r"(\[.*|_(valid|data|tag).*)$", "", name)
        known = spans.get((edge, label), (low, high))
        spans[(edge, label)] = (min(known[0], low), max(known[1], high))
    text = picture.layer(0x000000)
    for (edge, label), (low, high) in spans.items():
        middle = (low + high) / 2
        if edge == "west":
            picture.text(text, label.upper(), x0 - reach - 4 * scale, middle, "right")
        elif edge == "east":
            picture.text(text, label.upper(), x1 + reach + 4 * scale, middle, "left")
        else:
            picture.text(text, label.upper(), middle, y0 - reach - 9 * scale)

    draw_spares(picture, design, dbu)
    items = [("SRAM", SRAM_COLOR)] + [(label, color) for label, color, prefixes in PARTITION_UNITS] + [("other logic", OTHER_LOGIC),
                                                                                                 ("spare groups", SPARE_COLOR)]
    legend(picture, items, x0 - side + 6 * scale, y0 - below + 24 * scale, x1 + side - 6 * scale)
    picture.save(path)


def mark_generated(path, note):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit("%s is not a PNG file" % path)
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\x00" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--note", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    design = read_def(args.def_file, args.level == "top")
    if not design["components"] or "die" not in design:
        raise SystemExit("%s has no placed components" % args.def_file)
    missing = {master for master, x, y, orient in design["components"].values() if master not in sizes}
    if missing:
        raise SystemExit("no LEF size for %s" % ", ".join(sorted(missing)[:5]))
    (draw_top if args.level == "top" else draw_partition)(design, sizes, args.output, args.width)
    mark_generated(args.output, args.note)


if __name__ == "__main__":
    main()
