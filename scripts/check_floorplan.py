#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib

from floorplan_chains import check_chains

RAM = "fakeram_256x128"
PARTITION = "qrd_partition"
SUPPLY_NETS = ("VDD", "VSS")
CHANNEL_MAX = 12.0
UTILIZATION = {"partition": (0.60, 0.75), "top": (0.0, 0.75)}
EDGE_TOLERANCE = 0.1
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_outline(path):
    values = {}
    with open(path) as outline:
        for line in outline:
            found = re.match(r"^\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    return values


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "net_layers": set(), "supply_layers": set()}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))
    parts = sections(text)

    for item in parts.get("COMPONENTS", []):
        found = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if not found:
            continue
        name, master = found.groups()
        entry = {"master": master, "status": None}
        if place:
            entry["status"] = place.group(1)
            entry["x"] = int(place.group(2)) / scale
            entry["y"] = int(place.group(3)) / scale
            entry["orientation"] = place.group(4)
        design["components"][name] = entry

    for item in parts.get("PINS", []):
        found = re.match(r"-\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if not found:
            continue
        entry = {"layer": None, "x": None, "y": None, "special": "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item}
        if layer:
            entry["layer"] = layer.group(1)
        if place:
            entry["x"] = int(place.group(2)) / scale
            entry["y"] = int(place.group(3)) / scale
        design["pins"][found.group(1)] = entry

    for item in parts.get("NETS", []):
        found = re.match(r"-\s+(\S+)", item)
        if not found:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design["nets"][found.group(1)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
            design["net_layers"].add(layer)

    for item in parts.get("SPECIALNETS", []):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
            design["supply_layers"].add(layer)
    return design


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def pin_edge(pin, die):
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - die[0]) < EDGE_TOLERANCE:
        return "west"
    if abs(pin["x"] - die[2]) < EDGE_TOLERANCE:
        return "east"
    if abs(pin["y"] - die[1]) < EDGE_TOLERANCE:
        return "south"
    if abs(pin["y"] - die[3]) < EDGE_TOLERANCE:
        return "north"
    return "inside"


def check_pin_sides(design, failures, rules):
    for name, pin in design["pins"].items():
        if pin["special"] or name in SUPPLY_NETS:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        for pattern, edge in rules:
            if re.match(pattern, base):
                failures.check(pin_edge(pin, design["die"]) == edge,
                               "pin %s is on the %s edge, not %s" % (name, pin_edge(pin, design["die"]), edge))
                break
        else:
            failures.items.append("pin %s has no side in the floorplan" % name)


def check_halos(design, sizes, classes, failures, halo):
    blocks = [(name, box(c, sizes)) for name, c in design["components"].items()
              if c["status"] and classes.get(c["master"], "").startswith("BLOCK")]
    keepouts = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in blocks]
    intruders = 0
    for name, component in design["components"].items():
        if not component["status"] or classes.get(component["master"], "").startswith("BLOCK"):
            continue
        cell = box(component, sizes)
        for block_name, keepout in keepouts:
            if overlaps(cell, keepout):
                intruders += 1
                if intruders <= 5:
                    failures.items.append("cell %s lies in the halo of %s" % (name, block_name))
                break
    for index, (name, first) in enumerate(blocks):
        for other, second in blocks[index + 1:]:
            failures.check(not overlaps(first, second), "macros %s and %s overlap" % (name, other))
    return intruders


def check_utilization(design, sizes, failures, core, low, high):
    """Cells, taps and rams over the core, less the partitions at the top."""
    area = 0.0
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for component in design["components"].values():
        master = component["master"]
        width, height = sizes[master]
        if master == PARTITION:
            core_area -= width * height
        elif not master.startswith(("FILLER", "DECAP")):
            area += width * height
    utilization = area / core_area
    failures.check(low <= utilization <= high,
                   "utilization %.3f is outside %.2f to %.2f" % (utilization, low, high))
    return utilization


SPARE = re.compile(r"^spare_g\d+_")


def check_scan(design, failures):
    plain = [name for name, c in design["components"].items() if re.match(r"^DFF", c["master"])]
    # spare flops stand outside the chains, with SE tied low
    scan = [name for name, c in design["components"].items()
            if re.match(r"^SDF", c["master"]) and not SPARE.match(name)]
    failures.check(not plain, "%d plain flops left (first %s)" % (len(plain), plain[:3]))
    failures.check(scan, "no scan flops")

    # scan_en reaches every SE pin through buffers and inverter pairs
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            drivers.setdefault(instance, {})[pin] = net
    reached = {}
    frontier = []
    for net, connections in design["nets"].items():
        if ("PIN", "scan_en") in connections:
            frontier.append((net, 0))
    while frontier:
        net, inverted = frontier.pop()
        if net in reached:
            continue
        reached[net] = inverted
        for instance, pin in design["nets"][net]:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", master):
                output = drivers.get(instance, {}).get("Y")
                if output:
                    frontier.append((output, inverted ^ master.startswith(("INV", "CKINV"))))
    gates = [name for name, c in design["components"].items() if re.match(r"^ICG", c["master"])]
    bad = 0
    for name in scan + gates:
        net = drivers.get(name, {}).get("SE")
        if net is None or reached.get(net) != 0:
            bad += 1
    failures.check(bad == 0, "%d scan flops or clock gates have SE off scan_en" % bad)
    return len(scan)


def check_layers(design, failures, limits, setting):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    low, high = setting.split("-")
    failures.check(layer_index(high) <= layer_index(top_layer),
                   "the flow routes up to %s, above %s" % (high, top_layer))
    for layer in design["net_layers"]:
        failures.check(layer_index(layer) <= layer_index(top_layer), "signal wires on %s" % layer)
    for layer in design["supply_layers"]:
        failures.check(layer_index(layer) <= layer_index(supply_layer), "supply wires on %s" % layer)
    for name, pin in design["pins"].items():
        if pin["layer"] is None:
            continue
        limit = supply_layer if pin["special"] or name in SUPPLY_NETS else top_layer
        failures.check(layer_index(pin["layer"]) <= layer_index(limit), "pin %s on %s" % (name, pin["layer"]))


def bundle(prefix_widths):
    names = []
    for name, width in prefix_widths:
        if width == 1:
            names.append(name)
        else:
            names.extend("%s[%d]" % (name, index) for index in range(width))
    return names


def check_partition(design, sizes, classes, outline, failures):
    die = design["die"]
    failures.check(abs(die[2] - outline["partition_width"]) < 0.01 and abs(die[3] - outline["partition_height"]) < 0.01,
                   "die %.3f x %.3f is not the outline %.3f x %.3f" % (die[2], die[3], outline["partition_width"], outline["partition_height"]))
    core = (outline["partition_margin_x"], outline["partition_margin_y"],
            die[2] - outline["partition_margin_x"], die[3] - outline["partition_margin_y"])

    check_pin_sides(design, failures, [
        (r"^(in_|ft_in$)", "west"),
        (r"^out_advance$", "south"),
        (r"^(out_|ft_out$)", "east"),
        (r"^(clk|rst_n|credit_return|scan_)", "south"),
    ])

    # bands line up across the partition
    pins = design["pins"]
    in_bundle = bundle([("in_valid", 1), ("in_data", 128), ("in_tag", 14)])
    out_bundle = bundle([("out_valid", 1), ("out_data", 128), ("out_tag", 11)])
    for west, east in list(zip(in_bundle, bundle([("ft_out", 143)]))) + list(zip(bundle([("ft_in", 143)]), out_bundle)):
        if west in pins and east in pins and pins[west]["y"] is not None and pins[east]["y"] is not None:
            failures.check(abs(pins[west]["y"] - pins[east]["y"]) < 0.001,
                           "%s and %s are not level (%.3f, %.3f)" % (west, east, pins[west]["y"], pins[east]["y"]))
    if "in_valid" in pins and "ft_in[0]" in pins:
        failures.check(pins["in_valid"]["y"] > pins["ft_in[0]"]["y"], "band A is not above band B")
    if "clk" in pins and pins["clk"]["x"] is not None:
        failures.check(abs(pins["clk"]["x"] - die[2] / 2) < 2.0, "clk is %.2f um from the middle of the inner edge" % (pins["clk"]["x"] - die[2] / 2))

    # rams: one row on the outer edge, back-to-back pairs facing logic columns
    rams = sorted((c["x"], name, c) for name, c in design["components"].items() if c["master"] == RAM)
    failures.check(len(rams) == 8, "%d rams, not 8" % len(rams))
    for index, (_, name, component) in enumerate(rams):
        expected = "N" if index % 2 == 0 else "FN"
        failures.check(component["orientation"] == expected, "ram %s is %s, not %s" % (name, component["orientation"], expected))
        failures.check(component["status"] in ("FIXED", "FIRM"), "ram %s is not fixed" % name)
        ram_box = box(component, sizes)
        failures.check(abs(ram_box[3] - core[3]) < 0.3, "ram %s is not on the outer edge" % name)
        if index % 2 == 1:
            previous = box(rams[index - 1][2], sizes)
            failures.check(abs(previous[2] - ram_box[0]) < 0.001, "rams %s and %s are not back to back" % (rams[index - 1][1], name))
    edges = [core[0]] + [box(c, sizes)[0] if i % 2 == 0 else box(c, sizes)[2] for i, (_, _, c) in enumerate(rams)] + [core[2]]
    for index in range(0, len(edges), 2):
        if index + 1 < len(edges):
            width = edges[index + 1] - edges[index]
            failures.check(width >= 14.0 + outline["ram_halo"], "logic column %d is %.2f um wide" % (index // 2, width))

    return core


def check_top(design, sizes, classes, outline, failures):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    failures.check(abs(width - 2 * height) < 0.01, "die %.3f x %.3f is not 2:1" % (width, height))
    failures.check(abs(width - outline["top_width"]) < 0.01, "die width %.3f is not the outline's %.3f" % (width, outline["top_width"]))
    core = (outline["top_margin"], outline["top_margin"], die[2] - outline["top_margin"], die[3] - outline["top_margin"])

    check_pin_sides(design, failures, [
        (r"^ingress_", "west"),
        (r"^egress_", "east"),
        (r"^(reg_|clk$|rst_n$|scan_)", "south"),
    ])

    # partitions: P0 north-west and P2 north-east in R0, P1 and P3 below them in MX
    parts = {name: c for name, c in design["components"].items() if c["master"] == PARTITION}
    failures.check(len(parts) == 4, "%d partitions, not 4" % len(parts))
    by_index = {}
    for name, component in parts.items():
        found = re.search(r"(\d+)$", name)
        by_index[int(found.group(1))] = (name, component, box(component, sizes))
        failures.check(component["status"] in ("FIXED", "FIRM"), "partition %s is not fixed" % name)
    if sorted(by_index) == [0, 1, 2, 3]:
        for index, orientation in ((0, "N"), (1, "FS"), (2, "N"), (3, "FS")):
            name, component, _ = by_index[index]
            failures.check(component["orientation"] == orientation,
                           "partition %s is %s, not %s" % (name, component["orientation"], orientation))
        boxes = {index: entry[2] for index, entry in by_index.items()}
        failures.check(boxes[0][1] > boxes[1][1] and boxes[2][1] > boxes[3][1], "P0 and P2 are not north of P1 and P3")
        failures.check(boxes[0][0] < boxes[2][0] and boxes[1][0] < boxes[3][0], "P0 and P1 are not west of P2 and P3")
        vertical = boxes[2][0] - boxes[0][2]
        horizontal = boxes[0][1] - boxes[1][3]
        failures.check(0 < vertical <= CHANNEL_MAX, "vertical channel is %.2f um" % vertical)
        failures.check(0 < horizontal <= CHANNEL_MAX, "horizontal channel is %.2f um" % horizontal)
        failures.check(abs(boxes[0][1] - boxes[2][1]) < 0.001 and abs(boxes[1][1] - boxes[3][1]) < 0.001,
                       "east and west partitions are not level")
        clock = design["pins"].get("clk")
        if clock and clock["x"] is not None:
            failures.check(boxes[0][2] < clock["x"] < boxes[2][0], "clk is not at the vertical channel")

    # channel buffer rams stand in the west strip
    west_edge = min(entry[2][0] for entry in by_index.values()) if by_index else core[2]
    rams = [(name, c) for name, c in design["components"].items() if c["master"] == RAM]
    failures.check(len(rams) == 8, "%d channel buffer rams, not 8" % len(rams))
    for name, component in rams:
        failures.check(box(component, sizes)[2] <= west_edge, "ram %s is outside the west strip" % name)
        failures.check(component["orientation"] in ("N", "FN"), "ram %s is %s" % (name, component["orientation"]))
    return core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--routing-layers", required=True, help="the flow's signal layers, such as M2-M6")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    outline = read_outline(args.outline)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    design = read_def(args.def_file)
    failures = Failures()

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown:
        sys.exit("FAIL: no LEF size for %s" % unknown[:5])
    unplaced = [name for name, c in design["components"].items() if c["status"] is None]
    failures.check(not unplaced, "%d instances unplaced (first %s)" % (len(unplaced), unplaced[:3]))

    if args.level == "partition":
        core = check_partition(design, sizes, classes, outline, failures)
    else:
        core = check_top(design, sizes, classes, outline, failures)
    intruders = check_halos(design, sizes, classes, failures, outline["ram_halo"] - 0.001)
    utilization = check_utilization(design, sizes, failures, core, *UTILIZATION[args.level])
    scan = check_scan(design, failures)
    lengths, lockups = check_chains(design, args.level, failures)
    check_layers(design, failures, limits, args.routing_layers)

    print("%s: utilization %.3f, %d scan flops, %d cells in halos, %d pins" % (
        args.level, utilization, scan, intruders, len(design["pins"])))
    if lengths:
        print("%s: %d chains traced, %d to %d flops a chain, %d lockups" % (
            args.level, len(lengths), min(lengths), max(lengths), lockups))
    for item in failures.items:
        print("FAIL: " + item)
    if failures.items:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
