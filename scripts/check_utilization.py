#!/usr/bin/env python3
"""Utilization of a final layout: the partition's core, and the top's own regions."""

import argparse
import collections
import os
import sys

from check_floorplan import CHANNEL_MAX, PARTITION, RAM, UTILIZATION, box, read_def, read_lef_sizes, read_outline

# not counted as cells, as in sign-off's utilisation figure
UNCOUNTED = ("FILLER", "DECAP")


def area(rectangle):
    return max(0.0, rectangle[2] - rectangle[0]) * max(0.0, rectangle[3] - rectangle[1])


def clip(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def inside(point, rectangle):
    return rectangle[0] <= point[0] < rectangle[2] and rectangle[1] <= point[1] < rectangle[3]


def row_boxes(design, sizes):
    if not design["rows"]:
        sys.exit("FAIL: the DEF has no rows")
    heights = collections.Counter(round(box(c, sizes)[3] - box(c, sizes)[1], 4) for _, c in placed_cells(design))
    if not heights:
        sys.exit("FAIL: no placed cell to measure a row by")
    height = heights.most_common(1)[0][0]
    return [(x, y, end, y + height) for x, y, end in design["rows"]]


def core_of(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def placed_cells(design):
    for name, component in design["components"].items():
        master = component["master"]
        if master in (RAM, PARTITION) or master.startswith(UNCOUNTED) or component["status"] is None:
            continue
        yield name, component


def counted_cells(design, sizes):
    for name, component in placed_cells(design):
        yield name, box(component, sizes)


def partition(design, sizes, limits):
    rows = row_boxes(design, sizes)
    core = core_of(rows)
    cells = sum(area(cell) for _, cell in counted_cells(design, sizes))
    macros = sum(area(box(c, sizes)) for c in design["components"].values() if c["master"] == RAM)
    share = (cells + macros) / area(core)
    low, high = limits
    print("%-22s %10s %10s %10s %12s %12s" % ("region", "core um2", "cells um2", "rams um2", "utilization", "limit"))
    print("%-22s %10.1f %10.1f %10.1f %11.1f%% %5.0f%% to %2.0f%%" % (
        "partition core", area(core), cells, macros, 100 * share, 100 * low, 100 * high))
    if not low <= share <= high:
        return [("utilization_partition_core",
                 "partition core utilization %.1f%% is outside %.0f%% to %.0f%%" % (100 * share, 100 * low, 100 * high))]
    return []


def top_regions(design, sizes, outline, most, channel_most):
    rows = row_boxes(design, sizes)
    core = core_of(rows)
    parts = {name: box(c, sizes) for name, c in design["components"].items() if c["master"] == PARTITION}
    if len(parts) != 4:
        return [(None, "%d partitions, not 4" % len(parts))]
    boxes = [parts[name] for name in sorted(parts, key=lambda name: int(name.rsplit("_", 1)[1]))]
    west = (min(boxes[0][0], boxes[1][0]), max(boxes[0][2], boxes[1][2]))
    east = (min(boxes[2][0], boxes[3][0]), max(boxes[2][2], boxes[3][2]))
    south = max(boxes[1][3], boxes[3][3])
    north = min(boxes[0][1], boxes[2][1])

    # the horizontal channel stops at the vertical one, which runs the full height
    regions = {
        "west strip": [(core[0], core[1], west[0], core[3])],
        "east strip": [(east[1], core[1], core[2], core[3])],
        "vertical channel": [(west[1], core[1], east[0], core[3])],
        "horizontal channel": [(west[0], south, west[1], north), (east[0], south, east[1], north)],
    }
    widths = {
        "west strip": (west[0] - core[0], outline.get("west_width")),
        "east strip": (core[2] - east[1], outline.get("east_width")),
        "vertical channel": (east[0] - west[1], outline.get("channel_width")),
        "horizontal channel": (north - south, outline.get("channel_width")),
    }

    used = {name: 0.0 for name in regions}
    counts = {name: 0 for name in regions}
    elsewhere = 0
    for _, cell in counted_cells(design, sizes):
        centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
        for name, pieces in regions.items():
            if any(inside(centre, piece) for piece in pieces):
                used[name] += area(cell)
                counts[name] += 1
                break
        else:
            elsewhere += 1

    failures = []
    print("%-20s %8s %8s %10s %10s %8s %12s %6s" % (
        "region", "width", "outline", "free um2", "cells um2", "cells", "utilization", "limit"))
    total_free = total_used = 0.0
    for name, pieces in regions.items():
        free = sum(area(clip(row, piece)) for row in rows for piece in pieces)
        share = used[name] / free if free else float("inf")
        width, planned = widths[name]
        total_free += free
        total_used += used[name]
        print("%-20s %8.2f %8s %10.1f %10.1f %8d %11.1f%% %5.0f%%" % (
            name, width, "%.2f" % planned if planned else "-", free, used[name], counts[name], 100 * share, 100 * most))
        if share > most:
            failures.append(("utilization_" + name.replace(" ", "_"),
                             "%s utilization %.1f%% is over %.0f%%" % (name, 100 * share, 100 * most)))
        if name.endswith("channel") and not 0 < width <= channel_most:
            failures.append((None, "%s is %.2f um wide, over %.0f um" % (name, width, channel_most)))
    print("%-20s %8s %8s %10.1f %10.1f %8d %11.1f%%" % (
        "top", "", "", total_free, total_used, sum(counts.values()), 100 * total_used / total_free))
    if elsewhere:
        failures.append((None, "%d cells lie outside every region" % elsewhere))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--most", type=float, help="highest utilization, default the floorplan document's")
    parser.add_argument("--channel-most", type=float, default=CHANNEL_MAX)
    parser.add_argument("--pending", default="signoff/pending", help="open items; a listed region's miss is reported, not failed")
    args = parser.parse_args()

    missing = [path for path in [args.def_file, args.outline] + args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit("FAIL: %s does not exist" % ", ".join(missing))
    sizes, _ = read_lef_sizes(args.lef)
    outline = read_outline(args.outline)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown:
        sys.exit("FAIL: no LEF size for %s" % unknown[:5])
    if not design["components"]:
        sys.exit("FAIL: %s holds no components" % args.def_file)
    unplaced = [name for name, c in design["components"].items() if c["status"] is None]
    if unplaced:
        sys.exit("FAIL: %d instances unplaced (first %s)" % (len(unplaced), unplaced[:3]))

    low, high = UTILIZATION[args.level]
    if args.most is not None:
        high = args.most
    print("utilization of %s" % args.def_file)
    if args.level == "partition":
        failures = partition(design, sizes, (low, high))
    else:
        failures = top_regions(design, sizes, outline, high, args.channel_most)
    listed = set()
    if os.path.isfile(args.pending):
        with open(args.pending) as rows:
            listed = {row.split()[0] for row in rows if row.strip() and not row.startswith("#")}
    failed = False
    for key, text in failures:
        if key in listed:
            print("listed in %s as %s: %s" % (args.pending, key, text))
        else:
            print("FAIL: " + text)
            failed = True
    if failed:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
