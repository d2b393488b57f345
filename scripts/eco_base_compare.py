#!/usr/bin/env python3
"""Cells of a DEF against those of its start: added, removed, resized, moved."""

import argparse
import re
import sys


def components(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    before = components(arguments.start)
    after = components(arguments.final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    with open(arguments.output, "w") as handle:
        handle.write("change\tcell\n")
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                handle.write(f"{kind}\t{name}\n")
    print(f"eco cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, "
          f"of {len(before)} in the start")
    return 1 if added or removed or resized or moved else 0


if __name__ == "__main__":
    sys.exit(main())
