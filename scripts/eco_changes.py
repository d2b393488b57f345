#!/usr/bin/env python3
"""Cells and wires that an ECO changed, from the DEF before and after it:
placed cells and fillers added, removed, moved or resized (the base layers),
and nets added, removed, reconnected or with other wires, by routing layer."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+([^+;]*?)(?=\s+NEW\s|\s*;|\s+\+)")


def segments(routing):
    """Wire and via pieces of a net, by layer."""
    pieces = collections.defaultdict(collections.Counter)
    for layer, piece in SEGMENT.findall(routing):
        pieces[layer][" ".join(piece.split())] += 1
    return pieces


def read_def(path):
    components = {}
    nets = {}
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            buffer.append(text)
            if not text.endswith(";"):
                continue
            record = " ".join(buffer)
            buffer = []
            if section == "components":
                match = COMPONENT.match(record)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            else:
                name = record.split()[1]
                cut = record.find("+ ROUTED")
                connections = record[:cut] if cut >= 0 else record
                routing = record[cut:] if cut >= 0 else ""
                pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
                nets[name] = (pins, routing)
    if not components or not nets:
        sys.exit(f"eco changes: no components or no nets read from {path}")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--filler", default="FILLER", help="prefix of the filler masters")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    before_cells, before_nets = read_def(args.before)
    after_cells, after_nets = read_def(args.after)

    counts = collections.Counter()
    masters = collections.Counter()
    for name, cell in after_cells.items():
        kind = "filler" if cell[0].startswith(args.filler) else "cell"
        old = before_cells.get(name)
        if old is None:
            counts[f"{kind}s added"] += 1
            if kind == "cell":
                masters[cell[0]] += 1
        elif old[0] != cell[0]:
            counts[f"{kind}s resized"] += 1
        elif old[1:] != cell[1:]:
            counts[f"{kind}s moved"] += 1
    for name, cell in before_cells.items():
        if name not in after_cells:
            kind = "filler" if cell[0].startswith(args.filler) else "cell"
            counts[f"{kind}s removed"] += 1

    layers = collections.Counter()
    for name, (pins, routing) in after_nets.items():
        old = before_nets.get(name)
        if old is None:
            counts["nets added"] += 1
        elif old[0] != pins:
            counts["nets reconnected"] += 1
        elif old[1] != routing:
            counts["nets with moved wires"] += 1
        else:
            continue
        new_pieces = segments(routing)
        old_pieces = segments(old[1]) if old else {}
        for layer in set(new_pieces) | set(old_pieces):
            if new_pieces.get(layer) != old_pieces.get(layer):
                layers[layer] += 1
    counts["nets removed"] = sum(1 for name in before_nets if name not in after_nets)

    with open(args.output, "w") as handle:
        for key in ("cells added", "cells removed", "cells resized", "cells moved", "fillers added",
                    "fillers removed", "fillers resized", "fillers moved", "nets added", "nets removed",
                    "nets reconnected", "nets with moved wires"):
            handle.write(f"{key}\t{counts[key]}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"added master {master}\t{count}\n")
        for layer, count in sorted(layers.items()):
            handle.write(f"nets with changed wires or vias on {layer}\t{count}\n")
    with open(args.output) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
