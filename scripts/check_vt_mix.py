#!/usr/bin/env python3
"""Fail when a netlist holds more than the allowed share of SLVT cells."""
import argparse
import collections
import pathlib
import re
import sys

FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt", "SRAM": "sram"}

# Taps, fill and decaps are left out of the share. They switch nothing, the flow
# picks their flavour, and their number follows the area rather than the logic.
# Sign-off leaves the same cells out of its cell count.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    text = path.read_text()
    cells = collections.Counter()
    physical = collections.Counter()
    for master, flavour in re.findall(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+\S+\s*\(", text, re.M):
        if master.startswith(PHYSICAL):
            physical[master.rstrip("x0123456789p")] += 1
        else:
            cells[FLAVOURS.get(flavour, flavour)] += 1
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    instances = collections.Counter(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    return modules, cells, physical, instances


def share_line(name, cells, most):
    total = sum(cells.values())
    share = cells["slvt"] / total
    figures = ", ".join(f"{flavour} {number}" for flavour, number in sorted(cells.items()))
    verdict = "ok" if share <= most else "over"
    print(f"vt mix: {name}: {total} cells ({figures}), slvt {100 * share:.1f}% against {100 * most:.0f}%: {verdict}")
    return share <= most


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--most-slvt", type=float, default=0.35)
    arguments = parser.parse_args()

    failed = False
    levels = {}
    for name in arguments.netlists:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"vt mix: {name} does not exist")
            failed = True
            continue
        modules, cells, physical, instances = count(path)
        if not cells:
            print(f"vt mix: {name} holds no kit cells")
            failed = True
            continue
        failed |= not share_line(name, cells, arguments.most_slvt)
        left_out = ", ".join(f"{master} {number}" for master, number in sorted(physical.items())) or "none"
        print(f"vt mix: {name}: not counted: {left_out}")
        roots = [module for module in modules if not instances[module]]
        levels[roots[-1] if roots else name] = (cells, instances)

    # whole block: a level that instantiates another counts its cells once an instance
    for top, (cells, instances) in levels.items():
        inner = {module: instances[module] for module in levels if module != top and instances[module]}
        if not inner:
            continue
        block = collections.Counter(cells)
        for module, copies in inner.items():
            for flavour, number in levels[module][0].items():
                block[flavour] += copies * number
        parts = " + ".join(f"{copies} x {module}" for module, copies in inner.items())
        failed |= not share_line(f"{top} with {parts}", block, arguments.most_slvt)

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
