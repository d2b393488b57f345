#!/usr/bin/env python3
"""Plan the spare cell groups of one level on its floorplan DEF."""

import argparse
import re
import sys
import tomllib

import numpy as np

# Spares are legalized with the other cells of the placement run, so the plan
# keeps this much of the reach for the distance they may move.
LEGALIZATION_UM = 1.0
# depth of the front that each added group must reach whole, so that a group
# off a strip's centre line leaves no sliver at the far edge
FRONT_UM = 8.0
NOT_LOGIC = ("FILLER", "DECAP", "TAP")
TABLE_HEADER = ["group", "instance", "master", "kind", "x", "y", "clock"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
RECT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def read_settings(path, level):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    common = settings["common"]
    if level not in settings:
        fail("%s has no section for %s" % (path, level))
    section = settings[level]
    mix = [(entry["kind"], entry["cell"], int(entry["count"])) for entry in common["mix"]]
    kinds = [kind for kind, _, _ in mix]
    if len(set(kinds)) != len(kinds) or "tie" in kinds:
        fail("the mix of %s repeats a kind or names one tie" % path)
    omitted = section.get("omit", [])
    if set(omitted) - set(kinds):
        fail("%s: [%s] omits kinds that the mix lacks: %s" % (path, level, " ".join(sorted(set(omitted) - set(kinds)))))
    mix = [entry for entry in mix if entry[0] not in omitted]
    kinds = [kind for kind, _, _ in mix]
    extras = []
    for key in ("clock_flops", "delay"):
        if key in section:
            extra = section[key]
            if extra["kind"] in kinds or extra["kind"] == "tie":
                fail("%s: the kind %s of [%s.%s] is already in the mix" % (path, extra["kind"], level, key))
            extras.append({"rule": key, "kind": extra["kind"], "cell": extra["cell"], "per_group": int(extra["per_group"]),
                           "count": int(extra["count"]), "clock": extra.get("clock", ""),
                           "cells": list(extra.get("cells", [])), "ports": list(extra.get("ports", []))})
    dense = section.get("dense")
    return {
        "reach": float(common["reach_um"]),
        "share": (float(common["share_min"]), float(common["share_max"])),
        "tie": common["tie"],
        "prefix": common["prefix"],
        "clock": common["clock"],
        "mix": mix,
        "pitch": float(section["pitch_um"]),
        "dense": {"cells": list(dense["cells"]), "count": int(dense["count"])} if dense else None,
        "extras": extras,
    }


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = macros.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def is_logic(macros, master):
    if master.startswith(NOT_LOGIC):
        return False
    return not macros.get(master, {}).get("class", "").startswith(("BLOCK", "PAD", "RING"))


def statements(handle, first):
    """The statements of a DEF section, each on one line, up to its END."""
    text = ""
    for line in handle:
        if line.startswith("END "):
            if text.strip():
                fail("section ends inside a statement: %s" % text.strip()[:80])
            return
        text += line
        if ";" in line:
            yield text
            text = ""
    fail("no END after %s" % first.strip())


def read_floorplan(path, macros, prefix):
    plan = {"rows": [], "placed": [], "blockages": [], "regions": [], "logic": 0, "soft": 0}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                plan["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                plan["die"] = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif words[0] == "ROW":
                found = ROW.match(line)
                if not found:
                    fail("unparsed row: %s" % line.strip())
                x, y, orientation, count_x, count_y, step_x, _ = found.groups()
                if int(count_y) != 1:
                    fail("row of %s sites in y: %s" % (count_y, line.strip()))
                plan["rows"].append((int(x), int(y), int(count_x), int(step_x), orientation))
            elif words[0] == "COMPONENTS":
                for item in statements(handle, line):
                    found = COMPONENT.match(item)
                    if not found:
                        fail("unparsed component: %s" % item.strip()[:80])
                    name, master = found.groups()
                    place = PLACE.search(item)
                    if place:
                        plan["placed"].append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
                    if not name.startswith(prefix) and is_logic(macros, master):
                        plan["logic"] += 1
            elif words[0] == "BLOCKAGES":
                for item in statements(handle, line):
                    if "PLACEMENT" not in item:
                        continue
                    # density caps and soft blockages steer global placement alone
                    if "PARTIAL" in item or "SOFT" in item:
                        plan["soft"] += 1
                        continue
                    plan["blockages"].extend(tuple(int(value) for value in rect) for rect in RECT.findall(item))
            elif words[0] == "REGIONS":
                for item in statements(handle, line):
                    name = re.match(r"^\s*-\s+(\S+)", item).group(1)
                    plan["regions"].extend((name,) + tuple(int(value) for value in rect) for rect in RECT.findall(item))
    if plan.get("units") != 1000:
        fail("%s: UNITS DISTANCE MICRONS %s, not 1000" % (path, plan.get("units")))
    if "die" not in plan or not plan["rows"]:
        fail("%s: no DIEAREA or no rows" % path)
    return plan


def count_logic(path, macros, prefix):
    """Logic cells of a DEF, spares left out."""
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                for item in statements(handle, line):
                    found = COMPONENT.match(item)
                    if not found:
                        fail("unparsed component: %s" % item.strip()[:80])
                    name, master = found.groups()
                    if not name.startswith(prefix) and is_logic(macros, master):
                        count += 1
                return count
    fail("%s has no COMPONENTS" % path)


class Grid:
    """Row sites of the level on one site lattice, and those already taken."""

    def __init__(self, plan, macros):
        rows = plan["rows"]
        self.site = rows[0][3]
        heights = sorted({y for _, y, _, _, _ in rows})
        self.height = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 270
        self.x0 = min(x for x, _, _, _, _ in rows)
        self.y0 = heights[0]
        for x, y, count, step, _ in rows:
            if step != self.site or (x - self.x0) % self.site or (y - self.y0) % self.height:
                fail("row at (%d, %d) is off the common site lattice" % (x, y))
        self.columns = max((x - self.x0) // self.site + count for x, _, count, _, _ in rows)
        self.rows = (heights[-1] - self.y0) // self.height + 1
        self.exists = np.zeros((self.rows, self.columns), dtype=bool)
        for x, y, count, _, _ in rows:
            start = (x - self.x0) // self.site
            self.exists[(y - self.y0) // self.height, start:start + count] = True
        self.free = self.exists.copy()
        for name, master, x, y, orientation in plan["placed"]:
            if macros.get(master, {}).get("size") is None:
                fail("no LEF size for %s (%s)" % (master, name))
            width, height = (round(value * 1000) for value in macros[master]["size"])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.take(x, y, x + width, y + height)
        for rect in plan["blockages"]:
            self.take(*rect)

    def take(self, left, bottom, right, top):
        first_row = max(0, (bottom - self.y0) // self.height)
        last_row = min(self.rows, -(-(top - self.y0) // self.height))
        first_column = max(0, (left - self.x0) // self.site)
        last_column = min(self.columns, -(-(right - self.x0) // self.site))
        if first_row < last_row and first_column < last_column:
            self.free[first_row:last_row, first_column:last_column] = False

    def x_um(self, column):
        return (self.x0 + column * self.site) / 1000.0

    def y_um(self, row):
        return (self.y0 + row * self.height) / 1000.0

    def spans(self, x, y):
        """Row area through a point: the columns of its row run and the rows of its column run."""
        row = min(self.rows - 1, max(0, int((y * 1000 - self.y0) // self.height)))
        column = min(self.columns - 1, max(0, int((x * 1000 - self.x0) // self.site)))
        return run_around(self.exists[row], column), run_around(self.exists[:, column], row)


def run_around(line, index):
    """First and last-plus-one index of the run of True in line that holds index."""
    if not line[index]:
        return index, index
    before = line[index::-1]
    after = line[index:]
    start = index - (np.argmin(before) if not before.all() else index + 1) + 1
    end = index + (np.argmin(after) if not after.all() else len(after))
    return start, end


class Packing:
    """One arrangement of a group's cells over a few adjacent rows."""

    def __init__(self, cells, row_count, site, height):
        rows = [[] for _ in range(row_count)]
        widths = [0] * row_count
        middle = row_count // 2
        # tie cell in the middle row, the rest widest first into the emptiest row
        for cell in [cell for cell in cells if cell["kind"] == "tie"] + \
                sorted((cell for cell in cells if cell["kind"] != "tie"), key=lambda cell: -cell["sites"]):
            row = middle if cell["kind"] == "tie" else min(range(row_count), key=lambda index: (widths[index], abs(index - middle)))
            rows[row].append(cell)
            widths[row] += cell["sites"]
        self.row_count = row_count
        self.width = max(widths)
        self.spans = []
        self.cells = []
        for row, members in enumerate(rows):
            members.sort(key=cells.index)
            offset = (self.width - widths[row]) // 2
            self.spans.append((offset, widths[row]))
            column = offset
            for cell in members:
                self.cells.append((cell, row, column))
                column += cell["sites"]

        # farthest that a kind's nearest cell lies from the group's centre
        nearest = {}
        for cell, row, column in self.cells:
            if cell["kind"] != "tie":
                distance = abs((column + cell["sites"] / 2.0 - self.width / 2.0) * site) + abs((row + 0.5 - row_count / 2.0) * height)
                nearest[cell["kind"]] = min(nearest.get(cell["kind"], distance), distance)
        self.extent = max(nearest.values()) / 1000.0

    def fits(self, free):
        """Lower-left corners in free, as (row, column), where the whole group fits."""
        rows, columns = free.shape
        if rows < self.row_count or columns < self.width:
            return np.zeros((0, 0), dtype=bool)
        sums = np.zeros((rows, columns + 1), dtype=np.int32)
        np.cumsum(free, axis=1, out=sums[:, 1:])
        fit = np.ones((rows - self.row_count + 1, columns - self.width + 1), dtype=bool)
        height, width = fit.shape
        for row, (offset, span) in enumerate(self.spans):
            taken = sums[row:row + height, offset + span:offset + span + width] - sums[row:row + height, offset:offset + width]
            fit &= taken == span
        return fit


def covered_counts(centre_x, centre_y, points_x, points_y, radius, cell=0.5):
    """Points within radius of each centre, counted on a grid turned by 45 degrees."""
    along = points_x + points_y
    across = points_x - points_y
    along_0, across_0 = along.min() - radius - cell, across.min() - radius - cell
    shape = (int((along.max() - along_0 + radius) / cell) + 3, int((across.max() - across_0 + radius) / cell) + 3)
    index = ((along - along_0) / cell).astype(int) * shape[1] + ((across - across_0) / cell).astype(int)
    table = np.zeros((shape[0] + 1, shape[1] + 1), dtype=np.int64)
    table[1:, 1:] = np.bincount(index, minlength=shape[0] * shape[1]).reshape(shape).cumsum(0).cumsum(1)
    low_a = np.clip(np.ceil((centre_x + centre_y - radius - along_0) / cell).astype(int), 0, shape[0])
    high_a = np.clip(np.floor((centre_x + centre_y + radius - along_0) / cell).astype(int), 0, shape[0])
    low_b = np.clip(np.ceil((centre_x - centre_y - radius - across_0) / cell).astype(int), 0, shape[1])
    high_b = np.clip(np.floor((centre_x - centre_y + radius - across_0) / cell).astype(int), 0, shape[1])
    return table[high_a, high_b] - table[low_a, high_b] - table[high_a, low_b] + table[low_a, low_b]


class Planner:
    def __init__(self, grid, packings, allowance):
        self.grid = grid
        self.packings = packings
        self.allowance = allowance
        self.groups = []
        # every other row site, at its centre
        rows, columns = np.nonzero(grid.exists[:, ::2])
        self.sample_x = grid.x_um(columns * 2) + grid.site / 2000.0
        self.sample_y = grid.y_um(rows) + grid.height / 2000.0
        self.slack = np.full(self.sample_x.shape, -np.inf)

    def centre(self, packing, row, column):
        grid = self.grid
        return (grid.x_um(column) + packing.width * grid.site / 2000.0,
                grid.y_um(row) + packing.row_count * grid.height / 2000.0)

    def reach(self, group):
        return group["radius"] - np.abs(self.sample_x - group["x"]) - np.abs(self.sample_y - group["y"])

    def spots(self, target_x, target_y, reach):
        """Every place for a group whose centre lies within reach of a point."""
        grid = self.grid
        rows = int(reach * 1000 / grid.height) + 4
        columns = int(reach * 1000 / grid.site) + 4
        row_0 = max(0, int((target_y * 1000 - grid.y0) / grid.height) - rows)
        column_0 = max(0, int((target_x * 1000 - grid.x0) / grid.site) - columns)
        window = grid.free[row_0:row_0 + 2 * rows + 3, column_0:column_0 + 2 * columns + 3]
        found = []
        for packing in self.packings:
            fit = packing.fits(window)
            if not fit.size:
                continue
            row_index, column_index = np.nonzero(fit)
            centre_x, centre_y = self.centre(packing, row_0 + row_index, column_0 + column_index)
            distance = np.abs(centre_x - target_x) + np.abs(centre_y - target_y)
            keep = distance <= reach
            found.append((packing, row_0 + row_index[keep], column_0 + column_index[keep],
                          centre_x[keep], centre_y[keep], distance[keep]))
        return found

    def place(self, packing, row, column):
        for offset_row, (offset, width) in enumerate(packing.spans):
            self.grid.free[row + offset_row, column + offset:column + offset + width] = False
        x, y = self.centre(packing, row, column)
        group = {"packing": packing, "row": row, "column": column, "x": x, "y": y,
                 "radius": self.allowance - packing.extent}
        self.groups.append(group)
        self.slack = np.maximum(self.slack, self.reach(group))

    def lattice(self, pitch):
        """Lattice points where the row area is a pitch wide both ways, each moved
        to the nearest free place within the slack that the pitch leaves."""
        grid = self.grid
        limit = min(pitch / 2, self.allowance - self.packings[0].extent - pitch)
        right, top = grid.x_um(grid.columns), grid.y_um(grid.rows)
        kept = moved = dropped = 0
        y = grid.y_um(0) + pitch / 2
        line = 0
        while y < top + pitch / 2:
            x = grid.x_um(0) + pitch / 2 + (pitch if line % 2 else 0)
            while x < right + pitch / 2:
                best = None
                for packing, rows, columns, centre_x, centre_y, distance in self.spots(x, y, limit):
                    if len(distance):
                        index = int(np.argmin(distance + packing.extent))
                        cost = distance[index] + packing.extent
                        if best is None or cost < best[0]:
                            best = (cost, packing, int(rows[index]), int(columns[index]), distance[index])
                if best is None or not self.wide(*self.centre(*best[1:4]), pitch):
                    dropped += 1
                else:
                    self.place(*best[1:4])
                    kept += 1
                    moved += best[4] > 1.0
                x += 2 * pitch
            y += pitch
            line += 1
        return kept, moved, dropped

    def wide(self, x, y, pitch):
        (left, right), (bottom, top) = self.grid.spans(x, y)
        return min((right - left) * self.grid.site, (top - bottom) * self.grid.height) >= pitch * 1000

    def front(self, uncovered, first):
        """Uncovered sites at the sweep front by the first one: across a strip
        narrower than it is long, along a channel that lies the other way."""
        grid = self.grid
        x, y = self.sample_x[first], self.sample_y[first]
        (left, right), (bottom, top) = grid.spans(x, y)
        if (right - left) * grid.site <= (top - bottom) * grid.height:
            near = (np.abs(self.sample_y[uncovered] - y) <= FRONT_UM) & (self.sample_x[uncovered] >= grid.x_um(left)) \
                & (self.sample_x[uncovered] <= grid.x_um(right))
        else:
            near = (np.abs(self.sample_x[uncovered] - x) <= FRONT_UM) & (self.sample_y[uncovered] >= grid.y_um(bottom)) \
                & (self.sample_y[uncovered] <= grid.y_um(top))
        front = uncovered[near]
        return front[np.argsort(np.abs(self.sample_x[front] - x) + np.abs(self.sample_y[front] - y))]

    def fill(self):
        """Groups for the row sites still out of reach, lowest first, each placed
        to take in its front and as many other such sites as it can."""
        added = 0
        while True:
            uncovered = np.nonzero(self.slack < 0)[0]
            if not len(uncovered):
                return added
            first = uncovered[np.lexsort((self.sample_x[uncovered], self.sample_y[uncovered]))[0]]
            target_x, target_y = self.sample_x[first], self.sample_y[first]
            near = uncovered[np.abs(self.sample_x[uncovered] - target_x) + np.abs(self.sample_y[uncovered] - target_y)
                             <= 2 * self.allowance]
            front = self.front(uncovered, first)
            best = None
            # a front too wide for one group is cut back to the sites nearest the first
            while best is None and len(front):
                along = self.sample_x[front] + self.sample_y[front]
                across = self.sample_x[front] - self.sample_y[front]
                for packing, rows, columns, centre_x, centre_y, distance in self.spots(target_x, target_y, self.allowance):
                    radius = self.allowance - packing.extent
                    farthest = np.maximum.reduce([centre_x + centre_y - along.min(), along.max() - centre_x - centre_y,
                                                  centre_x - centre_y - across.min(), across.max() - centre_x + centre_y])
                    keep = (distance <= radius) & (farthest <= radius)
                    if not keep.any():
                        continue
                    score = covered_counts(centre_x[keep], centre_y[keep], self.sample_x[near], self.sample_y[near], radius)
                    index = int(np.argmax(score))
                    if best is None or score[index] > best[0]:
                        best = (score[index], packing, int(rows[keep][index]), int(columns[keep][index]))
                front = front[:len(front) // 2]
            if best is None:
                fail("no room for a group within %.2f um of the row site at (%.2f, %.2f)" % (
                    self.allowance, target_x, target_y))
            self.place(*best[1:])
            added += 1


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        fail("%s does not begin with the header %s" % (path, " ".join(TABLE_HEADER)))
    rows = [line.split("\t") for line in lines[1:] if line.strip()]
    for row in rows:
        if len(row) != len(TABLE_HEADER):
            fail("%s: not a table line: %s" % (path, "\t".join(row)))
    return [dict(zip(TABLE_HEADER, row)) for row in rows]


def read_port_loads(path, ports):
    """Instance pins on the net of each port whose name is one of ports or one of their bits."""
    loads = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("NETS"):
                continue
            for item in statements(handle, line):
                head = item.split("+")[0]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                for instance, pin in connections:
                    if instance == "PIN" and (pin in ports or pin.split("[")[0] in ports):
                        loads[pin] = [connection for connection in connections if connection[0] != "PIN"]
            return loads
    fail("%s has no NETS" % path)


def centre_um(macros, master, x, y, orientation):
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / 1000.0 + width / 2, y / 1000.0 + height / 2


def cover(planner, radius_of, gain, target_x, target_y, have, need):
    """Groups added until every target has need cells within reach, each where
    it takes in the most shortfall near the lowest target still short."""
    added = []
    while True:
        short = np.nonzero(have < need)[0]
        if not len(short):
            return added
        first = short[np.lexsort((target_x[short], target_y[short]))[0]]
        weighted = np.repeat(short, need - have[short])
        best = None
        farthest = max(radius_of(packing) for packing in planner.packings)
        for packing, rows, columns, centre_x, centre_y, distance in planner.spots(target_x[first], target_y[first], farthest):
            radius = radius_of(packing)
            keep = np.nonzero(distance <= radius)[0]
            if not len(keep):
                continue
            score = covered_counts(centre_x[keep], centre_y[keep], target_x[weighted], target_y[weighted], radius)
            index = keep[np.lexsort((distance[keep], -score))[0]]
            candidate = (score.max(), -distance[index], packing, int(rows[index]), int(columns[index]))
            if best is None or candidate[:2] > best[:2]:
                best = candidate
        if best is None:
            fail("no free place for a group within reach of the cell at (%.2f, %.2f)" % (target_x[first], target_y[first]))
        planner.place(*best[2:])
        group = planner.groups[-1]
        have[np.abs(target_x - group["x"]) + np.abs(target_y - group["y"]) <= radius_of(best[2])] += gain
        added.append(group)


def add_groups(args):
    """Groups beyond the plan, on free sites of the legal placement: more of
    every kind near the cells that a fix is most likely to touch, flops on a
    further clock and delay cells at a set of ports."""
    settings = read_settings(args.settings, args.level)
    prefix = settings["prefix"]
    # the cells that the groups serve may still move in the later legalizations
    reach = settings["reach"] - LEGALIZATION_UM
    macros = read_lef(args.lef)
    plan = read_floorplan(args.def_file, macros, prefix)
    grid = Grid(plan, macros)
    base = read_table(args.base)

    # A group must lie wholly inside or outside a region, so each region's
    # edge sites are kept free of groups.
    for _, left, bottom, right, top in plan["regions"]:
        for seam in ((left, bottom, left + 1, top), (right - 1, bottom, right, top),
                     (left, bottom, right, bottom + 1), (left, top - 1, right, top)):
            grid.take(*seam)

    where = {name: (master, x, y, orientation) for name, master, x, y, orientation in plan["placed"]}
    missing = [row["instance"] for row in base if row["instance"] not in where]
    if missing:
        fail("%d spares of the plan are not placed in %s, %s first" % (len(missing), args.def_file, missing[0]))

    def centres(names):
        points = np.array([centre_um(macros, *where[name]) for name in names]).reshape(-1, 2)
        return points[:, 0], points[:, 1]

    def sequential(master):
        return any(pin["use"] == "CLOCK" for pin in macros[master]["pins"].values())

    numbers = [int(row["group"][1:]) for row in base]
    digits = max(len(row["group"]) - 1 for row in base)
    next_number = max(numbers) + 1
    tables = []
    added_cells = 0
    planner = None

    if settings["dense"]:
        dense = settings["dense"]
        names = [name for name, (master, _, _, _) in where.items()
                 if name.startswith(tuple(dense["cells"])) and is_logic(macros, master) and not master.startswith("TIE")]
        if not names:
            fail("no placed cell of %s" % " ".join(dense["cells"]))
        target_x, target_y = centres(names)
        have = np.full(len(names), np.iinfo(np.int64).max)
        for kind, _, _ in settings["mix"]:
            spare_x, spare_y = centres([row["instance"] for row in base if row["kind"] == kind])
            within = (np.abs(target_x[:, None] - spare_x[None, :]) + np.abs(target_y[:, None] - spare_y[None, :]) <= reach).sum(axis=1)
            have = np.minimum(have, within)
        print("spare plan %s: %d cells of %s, %d of them with fewer than %d spares of some kind within %.1f um" % (
            args.level, len(names), " ".join(dense["cells"]), (have < dense["count"]).sum(), dense["count"], reach))
        cells = group_cells(settings["mix"], settings, macros, grid)
        planner = Planner(grid, [Packing(cells, rows, grid.site, grid.height) for rows in (3, 2, 1)], reach)
        groups = cover(planner, lambda packing: reach - packing.extent, 1, target_x, target_y, have, dense["count"])
        for group in groups:
            tables.append(("g%0*d" % (digits, next_number), group, cells))
            next_number += 1
            added_cells += len(cells)
        print("spare plan %s: %d groups added so that each such cell has %d of every kind within %.1f um" % (
            args.level, len(groups), dense["count"], reach))

    for extra in settings["extras"]:
        if extra["rule"] == "clock_flops":
            names = [name for name, (master, _, _, _) in where.items()
                     if name.startswith(tuple(extra["cells"])) and sequential(master)]
            what = "flops of %s" % " ".join(extra["cells"])
        else:
            loads = read_port_loads(args.def_file, extra["ports"])
            names = sorted({instance for connections in loads.values() for instance, _ in connections
                            if where.get(instance, ("",))[0].startswith(("BUF", "HB"))})
            what = "buffers of %d ports of %s" % (len(loads), " ".join(extra["ports"]))
        if not names:
            fail("no %s in %s" % (what, args.def_file))
        target_x, target_y = centres(names)
        cells = group_cells([(extra["kind"], extra["cell"], extra["per_group"])], settings, macros, grid, extra["clock"])
        packings = [Packing(cells, rows, grid.site, grid.height) for rows in (1, 2)]
        for packing in packings:
            # every cell of the group, not only the nearest of its kind, must lie within reach
            packing.farthest = max(abs((column + cell["sites"] / 2.0 - packing.width / 2.0) * grid.site)
                                   + abs((row + 0.5 - packing.row_count / 2.0) * grid.height)
                                   for cell, row, column in packing.cells if cell["kind"] != "tie") / 1000.0
        if planner is None:
            planner = Planner(grid, packings, reach)
        planner.packings = packings
        have = np.zeros(len(names), dtype=np.int64)
        groups = cover(planner, lambda packing: reach - packing.farthest, extra["per_group"], target_x, target_y,
                       have, extra["count"])
        for group in groups:
            tables.append(("g%0*d" % (digits, next_number), group, cells))
            next_number += 1
            added_cells += len(cells)
        print("spare plan %s: %d groups of %d %s%s and a tie cell, so that each of %d %s has %d within %.1f um" % (
            args.level, len(groups), extra["per_group"], extra["cell"], " on " + extra["clock"] if extra["clock"] else "",
            len(names), what, extra["count"], reach))

    spares = len(base) + added_cells
    share = spares / (plan["logic"] + spares)
    low, high = settings["share"]
    print("spare plan %s: %d spare cells, %d of them added, %.2f%% of %d logic cells with the spares (limits %.0f%% to %.0f%%)" % (
        args.level, spares, added_cells, 100 * share, plan["logic"] + spares, 100 * low, 100 * high))
    if not low <= share <= high:
        fail("share %.2f%% is outside %.0f%% to %.0f%%" % (100 * share, 100 * low, 100 * high))
    lines = ["\t".join(TABLE_HEADER)]
    for row in base:
        _, x, y, _ = where[row["instance"]]
        lines.append("\t".join(str(row[key]) for key in TABLE_HEADER[:4]) + "\t%d\t%d\t%s" % (x, y, row["clock"]))
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    write_table(args.output, grid, prefix, tables, append=True)
    print("spare plan %s: wrote %s, %d groups" % (args.level, args.output, len({row["group"] for row in base}) + len(tables)))


def group_cells(mix, settings, macros, grid, clock=None):
    """One group's cells in the mix's order, tie last."""
    cells = []
    for kind, master, count in mix + [("tie", settings["tie"], 1)]:
        if macros.get(master, {}).get("size") is None:
            fail("no LEF size for %s" % master)
        sites = round(macros[master]["size"][0] * 1000 / grid.site)
        sequential = any(pin["use"] == "CLOCK" for pin in macros[master]["pins"].values())
        for index in range(count):
            cells.append({"kind": kind, "master": master, "sites": sites,
                          "name": "tie" if kind == "tie" else "%s_%d" % (kind, index),
                          "clock": (clock or settings["clock"]) if sequential else ""})
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's floorplan DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cells-def", help="placed DEF, or floorplan DEF with the netlist, whose logic cells the share is taken of")
    parser.add_argument("--base", help="the plan's table: add the level's further groups on the free sites of a legal DEF")
    args = parser.parse_args()
    if args.base:
        add_groups(args)
        return

    settings = read_settings(args.settings, args.level)
    macros = read_lef(args.lef)
    plan = read_floorplan(args.def_file, macros, settings["prefix"])
    grid = Grid(plan, macros)

    cells = group_cells(settings["mix"], settings, macros, grid)
    packings = [Packing(cells, rows, grid.site, grid.height) for rows in (3, 2, 1)]
    # samples stand every other site, so a cell centre may lie half a site beyond one
    allowance = settings["reach"] - LEGALIZATION_UM - grid.site / 1000.0
    print("spare plan %s: %d cells a group, %.2f um long in one row, %.2f um in three" % (
        args.level, len(cells), packings[2].width * grid.site / 1000.0, packings[0].width * grid.site / 1000.0))
    print("spare plan %s: reach %.1f um less %.1f um for legalization and %.3f um for sampling leaves %.2f um, "
          "less a group's own extent of %.2f um in three rows, %.2f in two and %.2f in one" % (
              args.level, settings["reach"], LEGALIZATION_UM, grid.site / 1000.0, allowance,
              packings[0].extent, packings[1].extent, packings[2].extent))
    if settings["pitch"] > allowance - packings[0].extent:
        fail("pitch %.1f um is over the %.2f um that a group of three rows reaches" % (
            settings["pitch"], allowance - packings[0].extent))

    planner = Planner(grid, packings, allowance)
    kept, moved, dropped = planner.lattice(settings["pitch"])
    added = planner.fill()
    groups = sorted(planner.groups, key=lambda group: (round(group["y"], 1), group["x"]))
    spares = len(groups) * len(cells)
    shapes = {}
    for group in groups:
        shapes[group["packing"].row_count] = shapes.get(group["packing"].row_count, 0) + 1
    print("spare plan %s: pitch %.1f um, %d lattice groups (%d moved), %d lattice points dropped, %d groups added for reach" % (
        args.level, settings["pitch"], kept, moved, dropped, added))
    print("spare plan %s: %d groups (%s), %d cells, %d of them tie cells" % (
        args.level, len(groups), ", ".join("%d in %d rows" % (shapes[rows], rows) for rows in sorted(shapes, reverse=True)),
        spares, len(groups)))
    if plan["soft"]:
        print("spare plan %s: %d partial or soft placement blockages taken as free" % (args.level, plan["soft"]))
    digits = max(3, len(str(len(groups))))
    for name, left, bottom, right, top in plan["regions"]:
        inside = ["g%0*d" % (digits, number) for number, group in enumerate(groups, 1)
                  if left <= group["x"] * 1000 < right and bottom <= group["y"] * 1000 < top]
        if inside:
            print("spare plan %s: region %s holds groups %s, which must join its group or be fixed, "
                  "since the placer keeps other cells out of a region" % (args.level, name, " ".join(inside)))

    if args.cells_def:
        logic = count_logic(args.cells_def, macros, settings["prefix"])
        if not logic:
            fail("no logic cells in %s" % args.cells_def)
        share = spares / (logic + spares)
        low, high = settings["share"]
        print("spare plan %s: share %.2f%% of %d logic cells, %d in %s and the spares (limits %.0f%% to %.0f%%)" % (
            args.level, 100 * share, logic + spares, logic, args.cells_def, 100 * low, 100 * high))
        if not low <= share <= high:
            fail("share %.2f%% is outside %.0f%% to %.0f%%" % (100 * share, 100 * low, 100 * high))

    # numbered from the south-west, row by row
    write_table(args.output, grid, settings["prefix"], [("g%0*d" % (digits, number), group, cells)
                                                         for number, group in enumerate(groups, 1)])
    print("spare plan %s: wrote %s" % (args.level, args.output))


def write_table(path, grid, prefix, groups, append=False):
    lines = [] if append else ["\t".join(TABLE_HEADER)]
    for name, group, cells in groups:
        for cell, row, column in sorted(group["packing"].cells, key=lambda item: cells.index(item[0])):
            x = grid.x0 + (group["column"] + column) * grid.site
            y = grid.y0 + (group["row"] + row) * grid.height
            lines.append("\t".join((name, "%s%s_%s" % (prefix, name, cell["name"]), cell["master"],
                                    cell["kind"], str(x), str(y), cell.get("clock", ""))))
    with open(path, "a" if append else "w") as table:
        table.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
