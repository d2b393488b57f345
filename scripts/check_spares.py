#!/usr/bin/env python3
"""Hold the spare cells of a placed or final layout to the plan's table and settings."""

import argparse
import csv
import os
import re
import sys

import numpy as np

from spare_plan import COMPONENT, PLACE, TABLE_HEADER, is_logic, read_lef, read_settings

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


TOP_LEVEL = "charoite_qrd"
REVISION = re.compile(r"^u_register_block\.u_revision\.g_bit\\\[(\d+)\\\]\.u_(high|low)$")


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise Unreadable("%s does not begin with the header %s" % (path, " ".join(TABLE_HEADER)))
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER) or not re.fullmatch(r"-?\d+", fields[4]) or not re.fullmatch(r"-?\d+", fields[5]):
            raise Unreadable("%s line %d is not a table line: %s" % (path, number, line))
        group, instance, master, kind = fields[:4]
        if instance in table:
            raise Unreadable("%s line %d repeats %s" % (path, number, instance))
        table[instance] = {"group": group, "master": master, "kind": kind, "clock": fields[6]}
    return table


def read_layout(path):
    """Components, and the connections of every net."""
    layout = {"names": [], "masters": [], "status": [], "x": [], "y": [], "orientation": [], "nets": {}}
    declared = {}
    nets_parsed = 0
    section = None
    header = None
    skipping = False
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if skipping:
                    skipping = ";" not in line
                    continue
                stripped = line.lstrip()
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                if stripped.startswith("- "):
                    header = stripped
                elif header is None:
                    raise Unreadable("net text outside a net: %s" % line.strip()[:80])
                else:
                    header += stripped
                cut = min(position for position in (header.find("+"), header.find(";"), len(header)) if position >= 0)
                if cut == len(header):
                    continue
                nets_parsed += 1
                layout["nets"][header.split()[1]] = CONNECTION.findall(header[:cut])
                skipping = ";" not in line
                header = None
            elif section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                if header is not None:
                    header += line
                elif line.strip():
                    header = line
                if header is None or ";" not in line:
                    continue
                found = COMPONENT.match(header)
                if not found:
                    raise Unreadable("unparsed component: %s" % header.strip()[:80])
                place = PLACE.search(header)
                layout["names"].append(found.group(1))
                layout["masters"].append(found.group(2))
                layout["status"].append(place.group(1) if place else None)
                layout["x"].append(int(place.group(2)) if place else 0)
                layout["y"].append(int(place.group(3)) if place else 0)
                layout["orientation"].append(place.group(4) if place else "")
                header = None
            else:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    declared[words[0]] = int(words[1])
                    section = words[0]
                    header = None
    if layout.get("units") != 1000:
        raise Unreadable("%s: UNITS DISTANCE MICRONS %s, not 1000" % (path, layout.get("units")))
    for section_name, parsed in (("COMPONENTS", len(layout["names"])), ("NETS", nets_parsed)):
        if section_name not in declared:
            raise Unreadable("%s has no %s section" % (path, section_name))
        if declared[section_name] != parsed:
            raise Unreadable("%s declares %d %s and %d were read" % (path, declared[section_name], section_name, parsed))
    return layout


def drop_group(layout, prefix, group):
    """Take one group's cells and their connections out of the layout as read."""
    head = "%s%s_" % (prefix, group)
    keep = [index for index, name in enumerate(layout["names"]) if not name.startswith(head)]
    dropped = len(layout["names"]) - len(keep)
    for key in ("names", "masters", "status", "x", "y", "orientation"):
        layout[key] = [layout[key][index] for index in keep]
    for net, connections in layout["nets"].items():
        layout["nets"][net] = [(instance, pin) for instance, pin in connections if not instance.startswith(head)]
    return dropped


def centres(layout, indices, macros):
    x = np.empty(len(indices))
    y = np.empty(len(indices))
    for position, index in enumerate(indices):
        width, height = macros[layout["masters"][index]]["size"]
        if layout["orientation"][index] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x[position] = layout["x"][index] / 1000.0 + width / 2
        y[position] = layout["y"][index] / 1000.0 + height / 2
    return x, y


def worst_reach(logic_x, logic_y, spare_x, spare_y, rank=1):
    """Largest distance from a logic cell to its rank-th nearest spare, and that cell's index."""
    nearest = np.empty(len(logic_x))
    for start in range(0, len(logic_x), 8192):
        block = slice(start, start + 8192)
        distance = np.abs(logic_x[block, None] - spare_x[None, :]) + np.abs(logic_y[block, None] - spare_y[None, :])
        nearest[block] = np.partition(distance, rank - 1, axis=1)[:, rank - 1]
    index = int(np.argmax(nearest))
    return nearest[index], index


def ordinal(number):
    return {1: "nearest", 2: "second nearest", 3: "third nearest"}.get(number, "%dth nearest" % number)


def clock_root(layout, macros, net):
    """The port that a clock net comes from, through buffers, inverters and
    clock gates, or a description of where the trace stopped."""
    index_of = layout["index_of"]
    for _ in range(64):
        connections = layout["nets"].get(net)
        if connections is None:
            return "no net %s" % net
        drivers = [(instance, pin) for instance, pin in connections if instance != "PIN" and instance in index_of
                   and macros[layout["masters"][index_of[instance]]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
        if not drivers:
            ports = [pin for instance, pin in connections if instance == "PIN"]
            return ports[0] if len(ports) == 1 else "undriven net %s" % net
        instance, _ = drivers[0]
        master = layout["masters"][index_of[instance]]
        inputs = {pin: entry for pin, entry in macros[master]["pins"].items() if entry["direction"] == "INPUT"}
        clocks = [pin for pin, entry in inputs.items() if entry["use"] == "CLOCK"]
        follow = clocks if clocks else list(inputs)
        if len(follow) != 1:
            return "%s (%s)" % (instance, master)
        nets = [name for name, members in layout["pins_of"].get(instance, {}).items() if members == follow[0]]
        if not nets:
            return "%s %s unconnected" % (instance, follow[0])
        net = nets[0]
    return "no port within 64 cells"


def read_used(path):
    """Spares that an ECO put to use: instance to its use, from the ECO's list."""
    used = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if line.strip():
                entry = dict(zip(header, line.rstrip("\n").split("\t")))
                used[entry["instance"]] = entry["use"]
    if not used:
        raise Unreadable("%s lists no spare in use" % path)
    return used


def check(args, findings, misses, say):
    settings = read_settings(args.settings, args.level)
    used = read_used(args.used) if args.used else {}
    prefix = settings["prefix"]
    reach = settings["reach"]
    mix = {kind: (cell, count) for kind, cell, count in settings["mix"]}
    macros = read_lef(args.lef)
    table = read_table(args.table)
    layout = read_layout(args.def_file)
    for group in args.drop_group or []:
        dropped = drop_group(layout, prefix, group)
        say("left out %d cells of group %s from the DEF as read" % (dropped, group))
        if not dropped:
            findings.append("the DEF has no cell of group %s to leave out" % group)

    unknown = sorted({master for master in layout["masters"] if macros.get(master, {}).get("size") is None})
    if unknown:
        raise Unreadable("no LEF size for %s" % ", ".join(unknown[:5]))

    def sequential(master):
        return any(pin["use"] == "CLOCK" for pin in macros.get(master, {}).get("pins", {}).values())

    # table against the settings' mix, or a group of one of the level's further kinds
    extras = {extra["kind"]: extra for extra in settings["extras"]}
    cell_of = dict((kind, cell) for kind, (cell, _) in mix.items())
    cell_of.update((kind, extra["cell"]) for kind, extra in extras.items())
    cell_of["tie"] = settings["tie"]
    clock_of = dict((kind, extra["clock"]) for kind, extra in extras.items())
    groups = {}
    for instance, entry in table.items():
        groups.setdefault(entry["group"], []).append(instance)
        expected = cell_of.get(entry["kind"])
        if expected is None:
            findings.append("table: %s is of kind %s, which the settings lack" % (instance, entry["kind"]))
        elif entry["master"] != expected:
            findings.append("table: %s is %s, the settings have %s" % (instance, entry["master"], expected))
        clock = clock_of.get(entry["kind"], settings["clock"]) if sequential(entry["master"]) else ""
        if entry["clock"] != clock:
            findings.append("table: %s has the clock '%s', the settings '%s'" % (instance, entry["clock"], clock))
    for group, members in sorted(groups.items()):
        counts = {}
        for instance in members:
            counts[table[instance]["kind"]] = counts.get(table[instance]["kind"], 0) + 1
        further = [kind for kind in counts if kind in extras]
        if further:
            wanted = {further[0]: extras[further[0]]["per_group"]}
        else:
            wanted = dict((kind, count) for kind, (_, count) in mix.items())
        wanted["tie"] = 1
        for kind in sorted(set(wanted) | set(counts)):
            if counts.get(kind, 0) != wanted.get(kind, 0):
                findings.append("table: group %s has %d of kind %s, the settings %d" % (
                    group, counts.get(kind, 0), kind, wanted.get(kind, 0)))

    # spares in the layout against the table
    index_of = {name: index for index, name in enumerate(layout["names"])}
    layout["index_of"] = index_of
    layout["pins_of"] = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            layout["pins_of"].setdefault(instance, {})[net] = pin
    spares = [index for index, name in enumerate(layout["names"]) if name.startswith(prefix)]
    spare_names = set(layout["names"][index] for index in spares)
    missing = [instance for instance in table if instance not in index_of]
    extra = [layout["names"][index] for index in spares if layout["names"][index] not in table]
    for instance in missing:
        findings.append("missing spare %s (%s, group %s)" % (instance, table[instance]["kind"], table[instance]["group"]))
    for instance in extra:
        findings.append("extra spare %s (%s), not in the table" % (instance, layout["masters"][index_of[instance]]))
    for index in spares:
        name = layout["names"][index]
        if name in table and layout["masters"][index] != table[name]["master"]:
            findings.append("spare %s is %s, the table has %s" % (name, layout["masters"][index], table[name]["master"]))
        if layout["status"][index] is None:
            findings.append("spare %s is not placed" % name)
        elif layout["status"][index] != "FIXED":
            findings.append("spare %s is %s, not FIXED" % (name, layout["status"][index]))
    say("%d spare cells in %d groups, the table %d in %d; %d missing, %d extra" % (
        len(spares), len({table[name]["group"] for name in spare_names if name in table}),
        len(table), len(groups), len(missing), len(extra)))
    for name in sorted(set(used) - spare_names):
        findings.append("spare %s in use is not in the layout" % name)
    if used:
        say("%d spare cells in use, left out of the reach below" % len(used))

    # share, with the spares counted among the logic cells
    logic_all = [index for index, master in enumerate(layout["masters"]) if is_logic(macros, master)]
    share = len(spares) / len(logic_all) if logic_all else 0.0
    low, high = settings["share"]
    say("share %.2f%%: %d spare cells, tie cells included, of %d logic cells, the spares among them "
        "(limits %.0f%% to %.0f%%)" % (100 * share, len(spares), len(logic_all), 100 * low, 100 * high))
    if not low <= share <= high:
        findings.append("share %.2f%% is outside %.0f%% to %.0f%%" % (100 * share, 100 * low, 100 * high))

    # reach, from every placed logic cell's centre to the centre of the nearest spare of each kind
    measured = [index for index in logic_all if layout["status"][index] is not None
                and layout["names"][index] not in spare_names and not layout["masters"][index].startswith("TIE")]
    if not measured:
        findings.append("no placed logic cell to measure reach from")
    else:
        logic_x, logic_y = centres(layout, measured, macros)
        for kind in mix:
            members = [index for index in spares if table.get(layout["names"][index], {}).get("kind") == kind
                       and layout["status"][index] is not None and layout["names"][index] not in used]
            if not members:
                findings.append("reach %s: no placed spare of this kind" % kind)
                continue
            spare_x, spare_y = centres(layout, members, macros)
            distance, worst = worst_reach(logic_x, logic_y, spare_x, spare_y)
            cell = measured[worst]
            say("reach %-6s %5.2f um, worst at %s (%.2f, %.2f), cell centres" % (
                kind, distance, layout["names"][cell], logic_x[worst], logic_y[worst]))
            # after an ECO the reach of the remaining spares is a figure, not a rule
            if distance > reach and not used:
                findings.append("reach %s: %.2f um from %s (%.2f, %.2f) to the nearest %s, over %.1f um" % (
                    kind, distance, layout["names"][cell], logic_x[worst], logic_y[worst], mix[kind][0], reach))
                misses[findings[-1]] = ("reach " + kind, layout["names"][cell], round(distance, 2))

    # the level's further rules, each on the count-th nearest spare of its kind
    def placed_of(kind):
        return [index for index in spares if table.get(layout["names"][index], {}).get("kind") == kind
                and layout["status"][index] is not None and layout["names"][index] not in used]

    def hold(rule, targets, members, count, what):
        if not targets:
            findings.append("%s: no %s" % (rule, what))
            return
        if len(members) < count:
            findings.append("%s: %d placed spares, fewer than %d" % (rule, len(members), count))
            return
        target_x, target_y = centres(layout, targets, macros)
        spare_x, spare_y = centres(layout, members, macros)
        distance, worst = worst_reach(target_x, target_y, spare_x, spare_y, count)
        cell = targets[worst]
        say("%s %5.2f um to the %s, worst at %s (%.2f, %.2f), over %d %s" % (
            rule, distance, ordinal(count), layout["names"][cell], target_x[worst], target_y[worst], len(targets), what))
        if distance > reach and not used:
            findings.append("%s: %.2f um from %s (%.2f, %.2f) to the %s, over %.1f um" % (
                rule, distance, layout["names"][cell], target_x[worst], target_y[worst], ordinal(count), reach))
            misses[findings[-1]] = (" ".join(rule.split()), layout["names"][cell], round(distance, 2))

    dense = settings["dense"]
    if dense:
        targets = [index for index in measured if layout["names"][index].startswith(tuple(dense["cells"]))]
        for kind in mix:
            hold("dense %-6s" % kind, targets, placed_of(kind), dense["count"], "cells of %s" % " ".join(dense["cells"]))
    for extra in settings["extras"]:
        members = placed_of(extra["kind"])
        if extra["rule"] == "clock_flops":
            targets = [index for index, name in enumerate(layout["names"]) if layout["status"][index] is not None
                       and name.startswith(tuple(extra["cells"])) and sequential(layout["masters"][index])]
            hold(extra["kind"], targets, members, extra["count"], "flops of %s" % " ".join(extra["cells"]))
            continue
        ports = {}
        for net, connections in layout["nets"].items():
            for instance, pin in connections:
                if instance == "PIN" and (pin in extra["ports"] or pin.split("[")[0] in extra["ports"]):
                    ports[pin] = [index_of[load] for load, _ in connections if load in index_of
                                  and layout["masters"][index_of[load]].startswith(("BUF", "HB"))]
        targets = sorted({index for loads in ports.values() for index in loads})
        hold(extra["kind"], targets, members, extra["count"],
             "buffers of %d of the %d ports of %s" % (sum(1 for loads in ports.values() if loads), len(ports),
                                                     " ".join(extra["ports"])))
        if targets and members:
            target_x, target_y = centres(layout, targets, macros)
            for index in members:
                x, y = centres(layout, [index], macros)
                distance = np.abs(target_x - x[0]) + np.abs(target_y - y[0])
                say("%s %s at (%.2f, %.2f): %d port buffers within %.1f um, the nearest %s at %.2f um" % (
                    extra["kind"], layout["names"][index], x[0], y[0], (distance <= reach).sum(), reach,
                    layout["names"][targets[int(np.argmin(distance))]], distance.min()))

    # the revision field's tie cells, each pair abutting in one row and fixed
    pairs = {}
    for index, name in enumerate(layout["names"]):
        found = REVISION.match(name)
        if found:
            pairs.setdefault(found.group(1), []).append(index)
    if args.level == TOP_LEVEL and len(pairs) != 8:
        findings.append("revision cell: %d tie pairs, not 8" % len(pairs))
    for bit, indices in sorted(pairs.items()):
        if len(indices) != 2:
            findings.append("revision bit %s: %d tie cells, not 2" % (bit, len(indices)))
            continue
        left, right = sorted(indices, key=lambda index: layout["x"][index])
        width = round(macros[layout["masters"][left]]["size"][0] * 1000)
        if layout["y"][left] != layout["y"][right] or layout["x"][right] - layout["x"][left] != width:
            findings.append("revision bit %s: %s and %s do not abut in one row" % (
                bit, layout["names"][left], layout["names"][right]))
        for index in indices:
            if layout["status"][index] != "FIXED":
                findings.append("revision bit %s: %s is %s, not FIXED" % (bit, layout["names"][index], layout["status"][index]))
    if pairs:
        say("%d revision tie pairs checked" % len(pairs))

    # ties, outputs and clocks
    def master_of(instance):
        return layout["masters"][index_of[instance]] if instance in index_of else ""

    def direction(instance, pin):
        return macros.get(master_of(instance), {}).get("pins", {}).get(pin, {}).get("direction")

    pins_of = {}
    tie_nets = set()
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in spare_names:
                pins_of.setdefault(instance, {})[pin] = net
            if master_of(instance).startswith("TIE") and direction(instance, pin) == "OUTPUT":
                tie_nets.add(net)
    rows = []
    roots = {}
    for group, members in sorted(groups.items()):
        tie = "%s%s_tie" % (prefix, group)
        tie_net = None
        if tie in spare_names:
            outputs = [pin for pin, entry in macros[master_of(tie)]["pins"].items() if entry["direction"] == "OUTPUT"]
            tie_net = next((pins_of.get(tie, {}).get(pin) for pin in outputs if pins_of.get(tie, {}).get(pin)), None)
            if tie_net is None:
                findings.append("tie %s drives no net" % tie)
            else:
                for instance, pin in layout["nets"][tie_net]:
                    if instance != tie and (instance not in table or table[instance]["group"] != group):
                        findings.append("tie net %s of group %s also reaches %s %s" % (tie_net, group, instance, pin))
        for instance in members:
            if instance not in spare_names:
                continue
            master = master_of(instance)
            clock_net = ""
            if instance in used:
                index = index_of[instance]
                rows.append([instance, master, table[instance]["kind"], "%.3f" % (layout["x"][index] / 1000.0),
                             "%.3f" % (layout["y"][index] / 1000.0), layout["orientation"][index], group, tie_net or "",
                             "", "used: " + used[instance]])
                continue
            for pin, entry in macros[master]["pins"].items():
                if entry["use"] in ("POWER", "GROUND"):
                    continue
                net = pins_of.get(instance, {}).get(pin)
                if entry["direction"] == "OUTPUT":
                    if net and instance != tie:
                        loads = [connection for connection in layout["nets"][net] if connection != (instance, pin)]
                        if loads:
                            findings.append("spare %s %s drives %s" % (instance, pin, " ".join("%s %s" % load for load in loads[:3])))
                elif entry["use"] == "CLOCK":
                    if net is None:
                        findings.append("spare %s %s is not connected" % (instance, pin))
                    elif net in tie_nets:
                        findings.append("spare %s %s is on the tie net %s, not on a clock" % (instance, pin, net))
                    else:
                        root = clock_root(layout, macros, net)
                        roots.setdefault((table[instance]["kind"], root), []).append(net)
                        if root != table[instance]["clock"]:
                            findings.append("spare %s %s is on %s, which comes from %s, not from the port %s" % (
                                instance, pin, net, root, table[instance]["clock"]))
                    clock_net = net or ""
                elif instance != tie:
                    if net is None:
                        findings.append("spare %s %s is not connected" % (instance, pin))
                    elif net != tie_net:
                        findings.append("spare %s %s is on %s, not on its group's tie net %s" % (instance, pin, net, tie_net))
            index = index_of[instance]
            rows.append([instance, master, table[instance]["kind"], "%.3f" % (layout["x"][index] / 1000.0),
                         "%.3f" % (layout["y"][index] / 1000.0), layout["orientation"][index], group, tie_net or "",
                         clock_net, "free"])
    for (kind, root), nets in sorted(roots.items()):
        say("%d %s spares clocked from %s, on %d nets%s" % (
            len(nets), kind, root, len(set(nets)), "" if len(set(nets)) > 4 else " (%s)" % " ".join(sorted(set(nets)))))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--table", required=True, help="the plan's table of spare cells")
    parser.add_argument("--map", help="CSV of the spare cells to write")
    parser.add_argument("--used", help="the ECO's list of spares in use, whose pins are then free of the tie")
    parser.add_argument("--drop-group", nargs="+", help="leave these groups out of the DEF as read, to see the check fail")
    parser.add_argument("--open-key", help="a key of --pending under which one reach miss of this layout is open")
    parser.add_argument("--open-miss", nargs=3, metavar=("RULE", "INSTANCE", "BOUND_UM"),
                        help="the open miss: its rule, its instance as the DEF names it without escapes, and the distance it may reach")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if bool(args.open_key) != bool(args.open_miss):
        parser.error("--open-key and --open-miss go together")
    findings = []
    misses = {}

    def say(text):
        print("check-spares %s: %s" % (args.level, text))

    rows = []
    missing = [path for path in [args.def_file, args.settings, args.table] + args.lef + ([args.used] if args.used else [])
               if not os.path.isfile(path)]
    if missing:
        findings.append("missing file %s" % " ".join(missing))
    else:
        try:
            rows = check(args, findings, misses, say)
        except (Unreadable, KeyError, ValueError) as error:
            findings.append("can't read the inputs: %s" % error)

    # The one reach miss that the pending list names for this layout, by rule,
    # instance and bound, is reported as open; every other finding still fails.
    if args.open_key and os.path.isfile(args.pending):
        with open(args.pending) as pending:
            listed = any(row.split(None, 1)[:1] == [args.open_key] for row in pending)
        rule, instance, bound = args.open_miss[0], args.open_miss[1], float(args.open_miss[2])
        opened = [finding for finding in findings if finding in misses and listed
                  and misses[finding][0] == rule and misses[finding][1].replace("\\", "") == instance
                  and misses[finding][2] <= bound]
        for finding in opened:
            print("open (%s in %s): %s" % (args.open_key, args.pending, finding))
            findings.remove(finding)
        if listed and not opened:
            say("the open miss of %s (%s at %s) is not found, so the row can go" % (args.open_key, rule, instance))

    for finding in findings:
        print("FAIL: " + finding)
    if args.map:
        if os.path.exists(args.map):
            os.remove(args.map)
        if not findings:
            with open(args.map, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["instance", "cell", "kind", "x_um", "y_um", "orientation", "group", "tie_net", "clock_net", "state"])
                writer.writerows(rows)
            say("wrote %s, %d spare cells" % (args.map, len(rows)))
    say("FAIL" if findings else "PASS")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
