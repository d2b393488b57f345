#!/usr/bin/env python3
"""Partition outline and top die from the synthesized netlists."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
RAM = "fakeram_256x128"
RAM_WIDTH = 16.72
RAM_HEIGHT = 84.0
TAP_AREA = 0.108 * ROW_HEIGHT
TAP_PITCH = 50.0
TAP_ROW_MIN = 14.0

UTILIZATION = 0.63
PARTITION_MARGIN_X = 19 * SITE_WIDTH
PARTITION_MARGIN_Y = 4 * ROW_HEIGHT
RAM_HALO = 1.08
COLUMN_MIN = TAP_ROW_MIN + 2 * RAM_HALO + 0.5

TOP_MARGIN = 2.0
CHANNEL = 10.0
EAST_PATTERN = re.compile(r"merge|egress|station_east|east_station|fifo")

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.S)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """Return {module: [(cell, instance), ...]} of a structural netlist."""
    modules = {}
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in (
                    "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"):
                continue
            found = INSTANCE.match(statement)
            if found:
                instances.append((found.group(1), found.group(2)))
        modules[name] = instances
    return modules


def leaf_cells(modules, top, sizes, stop=()):
    """Yield (cell, hierarchical name) of the leaf cells under top."""
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for cell, name in modules.get(module, []):
            if cell in stop:
                yield cell, prefix + name
            elif cell in modules:
                stack.append((cell, prefix + name + "/"))
            else:
                yield cell, prefix + name


def scan_growth(cell, sizes):
    found = re.match(r"^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$", cell)
    if not found:
        return 0.0
    scan = "SDF%sx%s_ASAP7_75t_%s" % found.groups()
    if scan not in sizes:
        return 0.0
    return (sizes[scan][0] - sizes[cell][0]) * ROW_HEIGHT


def cell_areas(cells, sizes):
    logic = 0.0
    growth = 0.0
    rams = 0
    unknown = set()
    for cell, _ in cells:
        if cell == RAM:
            rams += 1
        elif cell in sizes:
            logic += sizes[cell][0] * sizes[cell][1]
            growth += scan_growth(cell, sizes)
        else:
            unknown.add(cell)
    return logic, growth, rams, unknown


def tap_area(row_pieces):
    count = 0
    for length, rows in row_pieces:
        count += rows * (2 + int(length // TAP_PITCH))
    return count * TAP_AREA


def partition_taps(core_width, core_height):
    ram_rows = math.ceil((RAM_HEIGHT + RAM_HALO) / ROW_HEIGHT)
    open_rows = max(0, int(round(core_height / ROW_HEIGHT)) - ram_rows)
    column = (core_width - 4 * 2 * RAM_WIDTH) / 5 - RAM_HALO
    return tap_area([(core_width, open_rows), (column, 5 * ram_rows)])


def snap(value, step):
    return round(value / step) * step


def derive(partition_logic, partition_growth, top_west, top_east, top_growth):
    ram_area = RAM_WIDTH * RAM_HEIGHT
    partition_fixed = partition_logic + partition_growth + 8 * ram_area

    # the core and the strips are sized together, because the die must be
    # twice as wide as it is high
    core_height = 134.0
    taps = 0.0
    for _ in range(50):
        core_area = (partition_fixed + taps) / UTILIZATION
        core_width = core_area / core_height
        taps = partition_taps(core_width, core_height)
        outline_area = (core_width + 2 * PARTITION_MARGIN_X) * (core_height + 2 * PARTITION_MARGIN_Y)
        die_core_height = 2 * (core_height + 2 * PARTITION_MARGIN_Y) + CHANNEL
        west = (top_west * (1 + top_growth) + 8 * ram_area) / UTILIZATION / die_core_height
        west = max(west, 3 * RAM_WIDTH + 2 * COLUMN_MIN + RAM_HALO)
        east = max(top_east * (1 + top_growth) / UTILIZATION / die_core_height, COLUMN_MIN)
        b = 2 * TOP_MARGIN + CHANNEL - west - east
        outline_height = (-b + math.sqrt(b * b + 32 * outline_area)) / 8
        core_height = outline_height - 2 * PARTITION_MARGIN_Y

    rows = int(math.ceil(core_height / ROW_HEIGHT))
    if rows % 2:
        rows += 1
    core_height = rows * ROW_HEIGHT
    sites = int(math.ceil(core_area / core_height / SITE_WIDTH))
    core_width = sites * SITE_WIDTH
    taps = partition_taps(core_width, core_height)
    outline_width = core_width + 2 * PARTITION_MARGIN_X
    outline_height = core_height + 2 * PARTITION_MARGIN_Y

    die_height = snap(2 * TOP_MARGIN + 2 * outline_height + CHANNEL, 2 * ROW_HEIGHT)
    die_width = 2 * die_height
    channel = die_height - 2 * TOP_MARGIN - 2 * outline_height
    spare = die_width - 2 * TOP_MARGIN - 2 * outline_width - channel - west - east
    west += spare * west / (west + east)
    east = die_width - 2 * TOP_MARGIN - 2 * outline_width - channel - west

    return {
        "partition_logic": partition_logic,
        "partition_growth": partition_growth,
        "partition_rams": 8 * ram_area,
        "partition_taps": taps,
        "partition_core_width": core_width,
        "partition_core_height": core_height,
        "partition_sites": sites,
        "partition_rows": rows,
        "partition_width": outline_width,
        "partition_height": outline_height,
        "partition_utilization": (partition_fixed + taps) / (core_width * core_height),
        "column_width": (core_width - 8 * RAM_WIDTH) / 5,
        "top_west": top_west,
        "top_east": top_east,
        "top_width": die_width,
        "top_height": die_height,
        "west_width": west,
        "east_width": east,
        "channel": channel,
    }


def write_outline(path, numbers, script):
    lines = [
        "# generated by %s from the synthesized netlists; do not edit" % script,
        "set partition_width %.3f" % numbers["partition_width"],
        "set partition_height %.3f" % numbers["partition_height"],
        "set partition_margin_x %.3f" % PARTITION_MARGIN_X,
        "set partition_margin_y %.3f" % PARTITION_MARGIN_Y,
        "set ram_halo %.3f" % RAM_HALO,
        "set top_width %.3f" % numbers["top_width"],
        "set top_height %.3f" % numbers["top_height"],
        "set top_margin %.3f" % TOP_MARGIN,
        "set west_width %.3f" % numbers["west_width"],
        "set east_width %.3f" % numbers["east_width"],
        "set channel_width %.3f" % numbers["channel"],
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="synthesized qrd_partition netlist")
    parser.add_argument("--top", help="synthesized charoite_qrd netlist")
    parser.add_argument("--top-cells", type=int, default=30000,
                        help="top cell count to assume when no top netlist exists yet")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", help="outline Tcl file to write")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    modules = read_netlist(args.partition)
    cells = list(leaf_cells(modules, "qrd_partition", sizes))
    logic, growth, rams, unknown = cell_areas(cells, sizes)
    if rams != 8 or unknown:
        sys.exit("partition netlist: %d rams, unknown cells %s" % (rams, sorted(unknown)[:10]))
    print("partition: %d cells, %.0f um2 logic, %.0f um2 scan growth" % (len(cells) - rams, logic, growth))

    if args.top:
        modules = read_netlist(args.top)
        cells = list(leaf_cells(modules, "charoite_qrd", sizes, stop=("qrd_partition",)))
        cells = [c for c in cells if c[0] != "qrd_partition"]
        west = sum(sizes[c][0] * sizes[c][1] for c, n in cells if c in sizes and c != RAM and not EAST_PATTERN.search(n))
        east = sum(sizes[c][0] * sizes[c][1] for c, n in cells if c in sizes and c != RAM and EAST_PATTERN.search(n))
        top_growth = sum(scan_growth(c, sizes) for c, _ in cells) / max(west + east, 1.0)
        print("top: %d cells, west %.0f um2, east %.0f um2" % (len(cells), west, east))
    else:
        average = logic / max(len(cells) - rams, 1)
        west = args.top_cells * average * 0.7
        east = args.top_cells * average * 0.3
        top_growth = growth / logic
        print("top: no netlist, %d cells assumed at %.3f um2" % (args.top_cells, average))

    numbers = derive(logic, growth, west, east, top_growth)
    for key, value in numbers.items():
        print("%-24s %12.3f" % (key, value))
    if numbers["column_width"] < COLUMN_MIN:
        sys.exit("logic columns of %.2f um are under %.2f um" % (numbers["column_width"], COLUMN_MIN))
    if args.output:
        write_outline(args.output, numbers, os.path.relpath(__file__))


if __name__ == "__main__":
    main()
