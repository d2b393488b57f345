#!/usr/bin/env python3
"""Functional ECO: copy the fan-in cones of changed registers from a new
synthesized netlist into a routed layout's netlist.

The output is a list of edits for the layout program (flow/top/eco_function.tcl
reads it): cells and nets to create, pins to connect, and the gates left dead
by the change, which are swept. Registers pair by name. Gates and nets are
new, under a prefix, since the two netlists share no gate names.
"""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+ |[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*?);", re.M)
GENERATED = re.compile(r"_\d+_")
DECLARATIONS = ("input", "output", "wire", "inout", "module", "assign", "endmodule")


def bits_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def matches(name, pattern):
    """Glob with * alone, so that bit and array indices stay literal."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def plain(name):
    """Net or instance name without Verilog escaping."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Library:
    """Output pins and sequential cells, from Liberty."""

    def __init__(self, paths):
        self.outputs = {}
        self.sequential = set()
        cell = None
        pin = None
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        self.outputs.setdefault(cell, set())
                        continue
                    match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(2)
                        continue
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match and cell and pin and match.group(1) == "output":
                        self.outputs[cell].add(pin)
                    if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|memory)\b", line):
                        if cell:
                            self.sequential.add(cell)

    def is_output(self, cell, pin):
        if cell not in self.outputs:
            raise KeyError(f"cell {cell} is in no Liberty file given")
        base = pin.split("[")[0]
        return pin in self.outputs[cell] or base in self.outputs[cell]


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, _, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = plain(name)
                if not name:
                    continue
                if high:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        body = text[text.index(");") + 2:]
        for match in INSTANCE.finditer(body):
            cell = match.group(1)
            if cell in DECLARATIONS:
                continue
            name = plain(match.group(2))
            pins = {}
            for pin, nets in CONNECTION.findall(match.group(3)):
                bits = bits_of(nets)
                if len(bits) == 1:
                    if bits[0]:
                        pins[pin] = plain(bits[0])
                else:
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = plain(net)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if library.is_output(cell, pin):
                    if net in self.drivers:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="changed or new register of the new netlist (* matches any text)")
    parser.add_argument("--scan-cell", action="append", default=[],
                        help="FLOP=SCANFLOP: the scan twin of a new register's cell")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = Library(args.liberty)
    layout = Netlist(args.layout, library)
    new = Netlist(args.new, library)
    scan_twins = dict(item.split("=", 1) for item in args.scan_cell)

    changed = sorted(name for name, (cell, _) in new.instances.items()
                     if cell in library.sequential and any(matches(name, pattern) for pattern in args.register))
    for pattern in args.register:
        if not any(matches(name, pattern) for name in changed):
            sys.exit(f"eco: register pattern {pattern} matches no register of the new netlist")
    added_registers = [name for name in changed if name not in layout.instances]

    edits = []
    report = []
    new_cells = {}
    new_nets = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}_{counter[0]}"

    # a new register takes its clock and scan enable from a register of the
    # same clock beside it in the hierarchy, and goes into that one's chain
    def neighbour_of(register):
        scope = register.rsplit(".", 1)[0] if "." in register else ""
        clock = new.instances[register][1].get("CLK")
        candidates = sorted(name for name, (cell, pins) in new.instances.items()
                            if name not in changed and name.startswith(scope + ".")
                            and pins.get("CLK") == clock and name in layout.instances
                            and "SI" in layout.instances[name][1])
        if not candidates:
            sys.exit(f"eco: no register on the same clock beside {register}")
        return candidates[0]

    def layout_net(net):
        """Net of the layout that carries a leaf net of the new netlist."""
        if net in new.ports:
            if net not in layout.ports:
                sys.exit(f"eco: port {net} is not in the layout")
            # an input that drives only its port buffer is taken after that buffer
            loads = layout.loads.get(net, [])
            if len(loads) == 1:
                name, pin = loads[0]
                cell, pins = layout.instances[name]
                if cell.startswith("BUF"):
                    return pins["Y"]
            return net
        if net not in new.drivers:
            sys.exit(f"eco: net {net} of the new netlist has no driver")
        name, pin = new.drivers[net]
        if name in added_registers:
            return new_nets[net]
        if name not in layout.instances:
            sys.exit(f"eco: leaf {name} of the cones is not in the layout")
        layout_pins = layout.instances[name][1]
        if pin not in layout_pins:
            sys.exit(f"eco: pin {pin} of {name} is not connected in the layout")
        return layout_pins[pin]

    def copy_net(net):
        """Layout net for a net of the new netlist, copying its cone if it is logic."""
        if net in new_nets:
            return new_nets[net]
        if net in new.ports or net not in new.drivers:
            return layout_net(net)
        name, pin = new.drivers[net]
        cell, pins = new.instances[name]
        if cell in library.sequential or name in added_registers:
            return layout_net(net)
        # a gate that the RTL instantiates (a wrapper's cell) keeps its name
        # in both netlists and is not copied
        if not GENERATED.fullmatch(name) and name in layout.instances \
                and pin in layout.instances[name][1]:
            return layout.instances[name][1][pin]
        copy = fresh("cell")
        new_cells[copy] = (cell, name)
        edits.append(f"eco_cell {copy} {cell}")
        for other_pin, other_net in pins.items():
            if library.is_output(cell, other_pin):
                target = fresh("net")
                new_nets[other_net] = target
                edits.append(f"eco_net {target}")
                edits.append(f"eco_connect {copy} {other_pin} {{{target}}}")
        for other_pin, other_net in sorted(pins.items()):
            if not library.is_output(cell, other_pin):
                source = copy_net(other_net)
                edits.append(f"eco_connect {copy} {other_pin} {{{source}}}")
        return new_nets[net]

    # new registers first, so that the cones can reach their outputs
    for register in added_registers:
        cell, pins = new.instances[register]
        if cell not in scan_twins:
            sys.exit(f"eco: no scan twin given for {cell} of {register}")
        neighbour = neighbour_of(register)
        neighbour_pins = layout.instances[neighbour][1]
        edits.append(f"eco_register {{{register}}} {scan_twins[cell]} {{{neighbour}}}")
        for pin, net in pins.items():
            if library.is_output(cell, pin):
                target = fresh("net")
                new_nets[net] = target
                edits.append(f"eco_net {target}")
                edits.append(f"eco_connect {{{register}}} {pin} {{{target}}}")
        edits.append(f"eco_connect {{{register}}} CLK {{{neighbour_pins['CLK']}}}")
        edits.append(f"eco_connect {{{register}}} SE {{{neighbour_pins['SE']}}}")
        # chain: previous -> new register -> neighbour
        edits.append(f"eco_connect {{{register}}} SI {{{neighbour_pins['SI']}}}")
        scan_net = new_nets[pins["QN"]]
        edits.append(f"eco_disconnect {{{neighbour}}} SI")
        edits.append(f"eco_connect {{{neighbour}}} SI {{{scan_net}}}")
        report.append(f"new register {register} ({scan_twins[cell]}), clock and scan enable of {neighbour}, "
                      f"in its chain ahead of it")

    # data inputs of every changed register; clocks of existing ones stay
    old_inputs = []
    for register in changed:
        cell, pins = new.instances[register]
        for pin, net in sorted(pins.items()):
            if library.is_output(cell, pin) or pin in ("CLK", "SE", "SI"):
                continue
            source = copy_net(net)
            if register not in added_registers:
                layout_cell, layout_pins = layout.instances[register]
                old = layout_pins.get(pin)
                if old == source:
                    continue
                old_inputs.append(old)
                edits.append(f"eco_disconnect {{{register}}} {pin}")
            edits.append(f"eco_connect {{{register}}} {pin} {{{source}}}")
            report.append(f"register {register} pin {pin}: {old if register not in added_registers else '-'} -> {source}")

    # sweep: gates of the layout whose outputs no longer reach a load
    loads = {net: set(items) for net, items in layout.loads.items()}
    for register in changed:
        if register in added_registers:
            continue
        cell, pins = new.instances[register]
        for pin in pins:
            if not library.is_output(cell, pin) and pin not in ("CLK", "SE", "SI"):
                old = layout.instances[register][1].get(pin)
                if old is not None and old in loads:
                    loads[old].discard((register, pin))
    # nets that the copied cones now load keep their drivers
    used = set()
    for line in edits:
        match = re.match(r"eco_connect \S+ \S+ \{(.*)\}$", line)
        if match:
            used.add(match.group(1))
    removed = []
    pending = list(old_inputs)
    while pending:
        net = pending.pop()
        if net in layout.ports or net in used or loads.get(net):
            continue
        if net not in layout.drivers:
            continue
        name, pin = layout.drivers[net]
        cell, pins = layout.instances[name]
        if cell in library.sequential or name in removed:
            continue
        outputs = [n for p, n in pins.items() if library.is_output(cell, p)]
        if any(loads.get(n) or n in layout.ports or n in used for n in outputs):
            continue
        removed.append(name)
        edits.append(f"eco_remove {{{name}}}")
        for other_pin, other_net in pins.items():
            if not library.is_output(cell, other_pin):
                loads.get(other_net, set()).discard((name, other_pin))
                pending.append(other_net)

    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"changed registers {len(changed) - len(added_registers)}\n")
        handle.write(f"new registers {len(added_registers)}\n")
        handle.write(f"cells copied {len(new_cells)}\n")
        handle.write(f"cells swept {len(removed)}\n")
        for line in report:
            handle.write(line + "\n")
        for copy, (cell, name) in sorted(new_cells.items()):
            handle.write(f"copied {copy} {cell} from {name}\n")
        for name in removed:
            handle.write(f"swept {name} {layout.instances[name][0]}\n")
    print(f"eco cones: {len(changed) - len(added_registers)} changed registers, {len(added_registers)} new, "
          f"{len(new_cells)} cells copied, {len(removed)} swept")


if __name__ == "__main__":
    main()
