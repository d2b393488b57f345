#!/usr/bin/env python3
"""Power of one sign-off level by unit, by cell class, by clock gate and by hold path."""
import argparse
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

# cells that buffer or invert one input, through which a clock or a padded path is followed
BUFFERS = ("BUF", "INV", "CKINV", "HB")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLOCK_PORTS = ("clk", "reg_clk")


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif words[0] == "FOREIGN" and name == "signoff_view":
                macros[words[1]] = macros.pop(name)
                name = words[1]
            elif words[0] == "SIZE" and name:
                macros[name]["size"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name:
                macros[name]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_leakage(paths):
    """Default (state-averaged) leakage of each cell in pW, from the Liberty files."""
    leakage = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S):
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                if "when" not in group and "VDD" in group:
                    leakage[cell] = float(re.search(r"value\s*:\s*([-\d.eE]+)", group).group(1))
    return leakage


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, macros):
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            for port in re.split(r"[\s,]+", re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement)):
                if port:
                    ports[unescape(port)] = keyword
            continue
        if keyword in ("wire", "assign"):
            if keyword == "assign":
                fail(f"{path}: assign statements are not read: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in macros:
            fail(f"{path}: {master} of {name} is in no LEF (a run without macro views needs the block's LEF)")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            nets = [unescape(net) for net in expression.strip("{}").split(",")] if expression else []
            pins[pin] = [net for net in nets if net and "'b" not in net]
        instances[name] = (master, pins)
    return ports, instances


def read_activity(path):
    rates = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match:
            rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            fail(f"{path}: unparsed line: {line[:80]}")
    return rates


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}: short line: {line[:80]}")
            extra = fields[6] if len(fields) > 6 else ""
            rows[fields[0]] = (fields[1], *map(float, fields[2:6]), float(extra) if extra else None)
    return rows


class Level:
    def __init__(self, arguments):
        self.folder = Path(arguments.signoff)
        report = json.loads((self.folder / "report.json").read_text())
        self.design = report["top"] if isinstance(report.get("top"), str) else report["name"]
        self.figures = report["figures"]
        self.notes = report.get("checks", {}).get("power", {}).get("notes", [])
        lefs = list(arguments.lef) + sorted(str(path) for path in self.folder.glob("macros/*/signoff_view.lef"))
        self.macros = read_lefs(lefs)
        self.ports, self.instances = read_netlist(self.folder / "layout/final.v", self.macros)
        self.power = read_power(self.folder / "power/instances.tsv")
        self.rates = read_activity(self.folder / "activity/activity.tcl")
        self.macro_mw = dict(arguments.macro_mw)
        self.blocks = {}
        for block in arguments.block:
            name, folder = block.split("=", 1)
            self.blocks[name] = json.loads((Path(folder) / "report.json").read_text())["figures"]["power_mw"]
        self.connect()

    # drivers and loads of each net
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            directions = self.macros[master]["pins"]
            for pin, nets in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base not in directions:
                    fail(f"{name}: pin {pin} of {master} is not in its LEF")
                for net in nets:
                    if directions[base] == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def output_nets(self, name):
        master, pins = self.instances[name]
        directions = self.macros[master]["pins"]
        return [net for pin, nets in pins.items() if directions[re.sub(r"\[\d+\]$", "", pin)] == "output" for net in nets]

    def input_nets(self, name):
        master, pins = self.instances[name]
        directions = self.macros[master]["pins"]
        return [net for pin, nets in pins.items() if directions[re.sub(r"\[\d+\]$", "", pin)] != "output" for net in nets]

    # clock network: nets reached from the clock ports and the gates' outputs through buffers
    def trace_clocks(self):
        self.clock_cells = set()
        self.gate_of = {}
        self.root_of = {}
        self.flop_clock = {}
        clock_nets = {port: None for port in CLOCK_PORTS if port in self.ports}
        queue = [(net, net, None) for net in clock_nets]
        seen = set()
        while queue:
            net, root, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                if name == "port":
                    continue
                master = self.instances[name][0]
                if master.startswith("ICG") and pin == "CLK":
                    self.gate_of[name] = gate
                    self.root_of[name] = root
                    for out in self.output_nets(name):
                        queue.append((out, root, name))
                elif master.startswith(BUFFERS) and not master.startswith(PHYSICAL):
                    self.clock_cells.add(name)
                    self.gate_of[name] = gate
                    for out in self.output_nets(name):
                        queue.append((out, root, gate))
                elif pin in ("CLK", "clk") or master.startswith("DLL"):
                    self.flop_clock[name] = (root, gate)

    def classify(self, name, master):
        if master.startswith(PHYSICAL):
            return "fill and taps"
        if name.startswith("spare_"):
            return "spare cells"
        if master.startswith("fakeram"):
            return "SRAMs"
        if master in self.blocks:
            return "partitions"
        if master.startswith("ICG"):
            return "clock gates"
        if name in self.clock_cells:
            return "clock buffers and inverters"
        if master.startswith(("SDF", "DFF", "DHL", "DLL")):
            return "scan flops and latches"
        if name.startswith("hold") or master.startswith("HB"):
            return "hold buffers and delay cells"
        flavour = master.rsplit("_", 1)[-1]
        return f"other logic {flavour}"

    # named cells keep their hierarchy; others take the unit of the named cells they drive
    def unit_of_name(self, name):
        if not name.startswith("u_"):
            return None
        parts = re.sub(r"\[\d+\]", "", name).split(".")
        depth = 2 if parts[0] in ("u_engine",) and len(parts) > 2 else 1
        return ".".join(parts[:depth])

    def assign_units(self):
        self.unit = {}
        # a block's copies and the tie cells named after them belong to no unit of this level
        copies = tuple(name for name, (master, _pins) in self.instances.items() if master in self.blocks)
        for name in self.instances:
            inside = name in copies or re.sub(r"_\d+$", "", name) in copies
            self.unit[name] = None if inside else self.unit_of_name(name)
        for direction in ("forward", "backward"):
            pending = [name for name in self.instances if self.unit[name] is None]
            for name in pending:
                self.unit[name] = self.search_unit(name, direction)
        for name in self.instances:
            if self.unit[name] is None:
                self.unit[name] = "ports, unattributed"

    def search_unit(self, start, direction):
        frontier = [start]
        seen = {start}
        for _ in range(64):
            found = collections.Counter()
            following = []
            for name in frontier:
                nets = self.output_nets(name) if direction == "forward" else self.input_nets(name)
                for net in nets:
                    others = self.loads[net] if direction == "forward" else [self.driver.get(net, ("port", net))]
                    for other, _pin in others:
                        if other == "port" or other in seen or other not in self.instances:
                            continue
                        seen.add(other)
                        unit = self.unit.get(other)
                        if unit and unit != "ports, unattributed":
                            found[unit] += 1
                        else:
                            following.append(other)
            if found:
                return found.most_common(1)[0][0]
            if not following:
                return None
            frontier = following
        return None

    # the path kind that a hold cell pads: where its chain of buffers ends
    def hold_kind(self, start):
        frontier = [start]
        seen = {start}
        sinks = []
        while frontier and len(seen) < 256:
            following = []
            for name in frontier:
                for net in self.output_nets(name):
                    for other, pin in self.loads[net]:
                        if other == "port":
                            sinks.append(("port", pin))
                            continue
                        master = self.instances[other][0]
                        if master.startswith(BUFFERS) and other not in self.clock_cells:
                            if other not in seen:
                                seen.add(other)
                                following.append(other)
                        else:
                            sinks.append((master, pin))
            frontier = following
        if any(master.startswith("fakeram") for master, _pin in sinks):
            return "SRAM input"
        if any(master in self.blocks for master, _pin in sinks):
            return "partition input"
        if sinks and all(pin in ("SI", "SE") for _master, pin in sinks):
            return "scan shift"
        if any(master.startswith(("SDF", "DFF", "DLL", "DHL")) and pin == "D" for master, pin in sinks):
            return "functional, flop or latch D"
        if any(master.startswith(("SDF", "DFF", "DLL")) and pin == "SI" for master, pin in sinks):
            return "scan shift"
        if any(master == "port" for master, _pin in sinks):
            return "output port"
        return "functional, into logic"


def table(title, header, rows, output):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    output.append(title)
    output.append(line)
    output.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    output.append(line)
    for row in rows:
        output.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    output.append(line)
    output.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off output folder")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="typical libraries, for the leakage of each Vt")
    parser.add_argument("--limits", help="the limits file whose [power] macro_mw the sign-off run added")
    parser.add_argument("--block", action="append", default=[], help="NAME=FOLDER of a hardened block's own run")
    parser.add_argument("--corner", help="table of scripts/power_corner.tcl for the same netlist")
    parser.add_argument("--corner-report", help="report of the same session")
    parser.add_argument("--output", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    arguments.macro_mw = {}
    if arguments.limits:
        limits = tomllib.loads(Path(arguments.limits).read_text())
        arguments.macro_mw = limits.get("power", {}).get("macro_mw", {})

    level = Level(arguments)
    level.trace_clocks()
    level.assign_units()
    figures = level.figures
    output = [f"power of {level.design}, sign-off folder {level.folder}", ""]
    result = {"design": level.design, "folder": str(level.folder)}

    # totals against the sign-off figures
    names = set(level.power)
    missing = [name for name in level.instances if name not in names]
    if missing:
        fail(f"{len(missing)} netlist cells have no power row, such as {missing[0]}")
    cells_w = sum(row[4] for row in level.power.values())
    adders = collections.Counter()
    for name, row in level.power.items():
        master = row[0]
        if master in level.macro_mw:
            adders[master] += level.macro_mw[master] * 1e-3
        if master in level.blocks:
            adders[master] += level.blocks[master] * 1e-3
    total_w = cells_w + sum(adders.values())
    block_w = sum(adders[master] for master in level.blocks)
    signoff_mw = figures["power_mw"]
    uncounted = uncounted_blocks(level)
    if abs(total_w * 1e3 - signoff_mw) <= 0.001 * signoff_mw:
        if uncounted and block_w:
            fail(f"sign-off counted {', '.join(uncounted)} at nothing, yet its total holds them")
        uncounted = []
    elif uncounted and sorted(uncounted) == sorted(level.blocks) \
            and abs((total_w - block_w) * 1e3 - signoff_mw) <= 0.001 * signoff_mw:
        output.append(f"sign-off counted {', '.join(uncounted)} at nothing, so its {signoff_mw:.3f} mW is "
                      f"this level's own cells and adders, and the block total adds each copy at its own run's power")
        output.append("")
    else:
        without = f" ({(total_w - block_w) * 1e3:.3f} mW without the partitions)" if level.blocks else ""
        fail(f"instances and adders give {total_w * 1e3:.3f} mW{without}, sign-off {signoff_mw:.3f} mW")
    summary = [(key.replace("_power_mw", "").replace("_mw", ""), f"{figures[key]:.3f}")
               for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")]
    sram_w = sum(row[4] + level.macro_mw.get(row[0], 0.0) * 1e-3 for row in level.power.values()
                 if row[0].startswith("fakeram"))
    copies = sum(1 for row in level.power.values() if row[0] in level.blocks)
    summary.append(("own logic, SRAMs apart", mw(total_w - sram_w - block_w)))
    summary.append(("SRAMs, Liberty and adder", mw(sram_w)))
    for master, watts in sorted(adders.items()):
        summary.append((f"adder of {master}", mw(watts)))
    if copies:
        summary.append((f"{copies} partitions at their own run's power", mw(block_w)))
    if uncounted:
        summary.append(("block total, both runs", mw(total_w)))
    summary.append(("workload ns", f"{figures['workload_ns']:.1f}"))
    table("sign-off power at TT on the workload (mW)", ("figure", "value"), summary, output)
    result["summary"] = dict(summary)
    if uncounted:
        result["uncounted_blocks"] = uncounted
        result["block_total_mw"] = total_w * 1e3

    # classes
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    class_of = {}
    for name, row in level.power.items():
        master = row[0]
        kind = level.classify(name, master)
        class_of[name] = kind
        entry = classes[kind]
        entry[0] += 1
        size = level.macros.get(master, {}).get("size")
        if size is None:
            fail(f"{master} has no SIZE in the LEFs")
        entry[1] += size
        entry[2] += row[3]
        entry[3] += row[4] + (level.macro_mw.get(master, 0.0) + level.blocks.get(master, 0.0)) * 1e-3
    rows = [(kind, count, f"{area:.1f}", mw(leak), mw(total), f"{100 * total / total_w:.1f}")
            for kind, (count, area, leak, total) in sorted(classes.items(), key=lambda item: -item[1][3])]
    table("power by cell class (area um2, leakage and total mW, adders included)",
          ("class", "cells", "area", "leakage", "total", "share %"), rows, output)
    result["classes"] = {kind: entry for kind, entry in classes.items()}

    # units
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in level.power.items():
        kind = class_of[name]
        if kind == "fill and taps":
            continue
        if kind == "clock buffers and inverters":
            unit = "clock tree"
        elif kind in ("spare cells", "partitions"):
            unit = kind
        else:
            unit = level.unit.get(name) or "ports, unattributed"
        entry = units[unit]
        entry[0] += 1
        entry[1] += level.macros[row[0]]["size"]
        entry[2] += row[3]
        entry[3] += row[4] + (level.macro_mw.get(row[0], 0.0) + level.blocks.get(row[0], 0.0)) * 1e-3
        if kind == "SRAMs":
            entry[4] += row[4] + level.macro_mw.get(row[0], 0.0) * 1e-3
    rows = [(unit, count, f"{area:.1f}", mw(leak), mw(total - sram), mw(sram), mw(total))
            for unit, (count, area, leak, total, sram) in sorted(units.items(), key=lambda item: -item[1][3])]
    table("power by unit (named cells by hierarchy, others by the named cells they drive)",
          ("unit", "cells", "area", "leakage", "logic", "SRAMs", "total"), rows, output)
    result["units"] = dict(units)

    # clock gating
    clock_rate = {port: level.rates[port][0] for port in CLOCK_PORTS if port in level.rates}
    flops = {name: clock for name, clock in level.flop_clock.items()
             if class_of.get(name) == "scan flops and latches" and not name.startswith("spare_")}
    by_root = collections.Counter(root for root, _gate in flops.values())
    power_of = {name: row[4] for name, row in level.power.items()}
    rows = []
    for root in sorted(by_root):
        members = [name for name, clock in flops.items() if clock[0] == root]
        behind = [name for name in members if flops[name][1]]
        free = [name for name in members if not flops[name][1]]
        rows.append((root, len(members), len(behind), f"{100 * len(behind) / len(members):.1f}",
                     mw(sum(power_of[name] for name in behind)), mw(sum(power_of[name] for name in free))))
    table("flops and latches behind a clock gate, spares left out (mW of the gated and of the ungated flops)",
          ("clock", "flops", "gated", "share %", "gated mW", "ungated mW"), rows, output)
    result["gating"] = rows
    tree = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in level.clock_cells:
        part = "below a gate" if level.gate_of.get(name) else "above every gate"
        tree[part][0] += 1
        tree[part][1] += level.power[name][2]
        tree[part][2] += level.power[name][4]
    table("clock buffers and inverters (mW)", ("part of the tree", "cells", "internal", "total"),
          [(part, count, mw(internal), mw(total)) for part, (count, internal, total) in sorted(tree.items())], output)
    result["tree"] = dict(sorted(tree.items()))
    groups = collections.defaultdict(list)
    for name, (root, gate) in flops.items():
        groups[gate].append(name)
    rows = []
    for gate, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        if gate is None:
            continue
        root = level.root_of[gate]
        gclk = level.rates.get(f"{gate}.GCLK", (None, None))[0]
        enable = level.rates.get(f"{gate}.ENA", (None, None))[1]
        share = "" if gclk is None or not clock_rate.get(root) else f"{100 * gclk / clock_rate[root]:.1f}"
        prefix = common_prefix(members)
        rows.append((gate, prefix, len(members), share, "" if enable is None else f"{100 * enable:.1f}",
                     mw(sum(power_of.get(member, 0.0) for member in members))))
    patterns = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, ""])
    for gate, prefix, count, share, _enable, power in rows:
        entry = patterns[re.sub(r"\[\d+\]", "[*]", gate)]
        entry[0] += 1
        entry[1] += count
        entry[2] += count * float(share or 0.0)
        entry[3] += float(power)
        entry[4] = prefix
    grouped = [(pattern, gates, count, f"{weighted / count:.1f}", f"{power:.3f}")
               for pattern, (gates, count, weighted, power, _prefix) in
               sorted(patterns.items(), key=lambda item: -item[1][1])]
    table("gated groups by gate, largest first (enabled: gated clock toggles against its root's, weighted by flops)",
          ("gate", "gates", "flops", "enabled %", "flops mW"), grouped, output)
    result["gates"] = rows
    result["gate_patterns"] = grouped
    ungated = collections.defaultdict(list)
    for name, (root, gate) in flops.items():
        if gate is None:
            ungated[(root, register_group(name))].append(name)
    rows = [(root, group, len(members), mw(sum(power_of.get(member, 0.0) for member in members)))
            for (root, group), members in sorted(ungated.items(), key=lambda item: -len(item[1]))]
    # data toggles a cycle at the D pins, which a clock gate would not remove
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for (root, group), members in ungated.items():
        entry = by_unit[(root, level.unit_of_name(members[0]) or "outside the units")]
        entry[0] += len(members)
        entry[1] += sum(power_of.get(member, 0.0) for member in members)
        for member in members:
            if f"{member}.D" in level.rates and clock_rate.get(root):
                entry[2] += level.rates[f"{member}.D"][0] / (clock_rate[root] / 2)
                entry[3] += 1
    rows = [(root, unit, count, mw(watts), f"{toggles / timed:.2f}" if timed else "")
            for (root, unit), (count, watts, toggles, timed) in sorted(by_unit.items(), key=lambda item: -item[1][0])]
    table("flops and latches on an ungated clock, by unit (D toggles a cycle, mean of the flops)",
          ("clock", "unit", "flops", "mW", "D toggles"), rows, output)
    result["ungated_units"] = rows
    table("flops and latches on an ungated clock, by register", ("clock", "register", "flops", "mW"), rows, output)
    result["ungated"] = rows

    # hold padding; every hold repair of the flow names its cells hold*, so the stage is not told apart
    kinds = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name in level.instances:
        if class_of.get(name) != "hold buffers and delay cells":
            continue
        entry = kinds[level.hold_kind(name)]
        entry[0] += 1
        entry[1] += name.startswith("hold")
        entry[2] += level.macros[level.instances[name][0]]["size"]
        entry[3] += level.power[name][3]
        entry[4] += level.power[name][4]
    rows = [(kind, count, named, f"{area:.1f}", mw(leak), mw(total))
            for kind, (count, named, area, leak, total) in sorted(kinds.items(), key=lambda item: -item[1][0])]
    table("hold buffers and delay cells by the path that they pad (hold: named by a hold repair)",
          ("path ends at", "cells", "hold", "area", "leakage", "total"), rows, output)
    result["hold"] = rows

    # SRAM pins
    rows = []
    for name, (master, pins) in sorted(level.instances.items()):
        if not master.startswith("fakeram"):
            continue
        chip_enable = level.rates.get(f"{name}.ce_in", (None, None))
        write_enable = level.rates.get(f"{name}.we_in", (None, None))
        clock = level.rates.get(f"{name}.clk", (None, None))
        root = level.flop_clock.get(name, (None, None))
        rows.append((name, root[1] or "none", f"{100 * chip_enable[1]:.1f}", f"{100 * write_enable[1]:.1f}",
                     f"{clock[0] / 2e6:.0f}", mw(level.power[name][4])))
    table("SRAMs: enables' share of time high, clock rate (MHz) and Liberty power (mW, without the adder)",
          ("SRAM", "clock gate", "ce_in %", "we_in %", "clk MHz", "power"), rows, output)
    result["srams"] = rows

    if arguments.corner:
        corner(level, class_of, arguments, output, result)

    Path(arguments.output).write_text("\n".join(output) + "\n")
    Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    print("\n".join(output))


def corner(level, class_of, arguments, output, result):
    rows_in = read_power(arguments.corner)
    missing = [name for name in level.instances if name not in rows_in]
    if missing:
        fail(f"{arguments.corner}: {len(missing)} netlist cells missing, such as {missing[0]}")
    report = Path(arguments.corner_report).read_text() if arguments.corner_report else ""
    if arguments.corner_report and "end of report" not in report:
        fail(f"{arguments.corner_report} is cut short")
    typical = read_leakage(arguments.liberty) if arguments.liberty else {}
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in rows_in.items():
        kind = class_of.get(name, level.classify(name, row[0]))
        classes[kind][0] += 1
        classes[kind][1] += row[3]
        classes[kind][2] += level.power[name][3] if name in level.power else 0.0
    rows = [(kind, count, mw(ss), mw(tt), f"{ss / tt:.2f}" if tt else "")
            for kind, (count, ss, tt) in sorted(classes.items(), key=lambda item: -item[1][1])]
    total_ss = sum(entry[1] for entry in classes.values())
    total_tt = sum(entry[2] for entry in classes.values())
    rows.append(("all", sum(entry[0] for entry in classes.values()), mw(total_ss), mw(total_tt),
                 f"{total_ss / total_tt:.2f}"))
    table("leakage at SS (0.63 V, 100 C) against TT, same netlist (mW); the SRAM has a typical view only",
          ("class", "cells", "SS", "TT", "ratio"), rows, output)
    result["leakage_ss"] = rows

    # slack headroom, and the leakage that one Vt step up would save on those cells: each
    # cell's own leakage scaled by the Liberty ratio of the two flavours' default leakage
    headroom = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in rows_in.items():
        master, slack = row[0], row[5]
        kind = class_of.get(name, "")
        if slack is None or not kind.startswith(("other logic", "hold", "scan flops", "clock gates")):
            continue
        flavour = master.rsplit("_", 1)[-1]
        higher = master[: -len(flavour)] + {"SL": "L", "L": "R"}.get(flavour, flavour)
        ratio = typical[higher] / typical[master] if higher in typical and typical.get(master) else 1.0
        headroom[(flavour, 0.0)][0] += 1
        for margin in (50.0, 100.0):
            if slack > margin:
                entry = headroom[(flavour, margin)]
                entry[0] += 1
                entry[1] += level.power[name][3] * (1.0 - ratio)
                entry[2] += row[3] * (1.0 - ratio)
    rows = []
    for flavour in sorted({key[0] for key in headroom}):
        over50 = headroom[(flavour, 50.0)]
        over100 = headroom[(flavour, 100.0)]
        rows.append((flavour, headroom[(flavour, 0.0)][0], over50[0], over100[0], mw(over50[1]), mw(over50[2]),
                     mw(over100[1]), mw(over100[2])))
    table("timed cells with more than 50 and 100 ps of setup slack at SS (worst through each cell), and the "
          "leakage that one Vt step up (SL to L, L to R) would save on them at TT and SS (mW)",
          ("Vt", "timed", "> 50 ps", "> 100 ps", "TT > 50", "SS > 50", "TT > 100", "SS > 100"), rows, output)
    result["headroom"] = rows
    for line in report.splitlines():
        if line.startswith("figure "):
            output.append(line)
    output.append("")


def uncounted_blocks(level):
    """Blocks that the sign-off run counted at their Liberty power alone, by its notes."""
    uncounted = []
    for name in level.blocks:
        counted = any(note.startswith(f"each {name} counts with") for note in level.notes)
        bare = any("only what Liberty" in note and re.search(rf"\b{name}\b", note) for note in level.notes)
        if bare and not counted:
            uncounted.append(name)
    return uncounted


def common_prefix(names):
    parts = [re.sub(r"\[\d+\]", "[*]", name).split(".") for name in names]
    prefix = []
    for column in zip(*parts):
        if len(set(column)) != 1:
            break
        prefix.append(column[0])
    return ".".join(prefix) or "(mixed)"


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_\d+$", "_*", name)
    return name


if __name__ == "__main__":
    main()
