#!/usr/bin/env python3
"""Fail when a netlist holds more than the allowed share of SLVT cells."""
import argparse
import collections
import pathlib
import re
import sys

FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt", "SRAM": "sram"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--most-slvt", type=float, default=0.35)
    arguments = parser.parse_args()

    failed = False
    for name in arguments.netlists:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"vt mix: {name} does not exist")
            failed = True
            continue
        counts = collections.Counter()
        for flavour in re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s+\S+\s*\(", path.read_text(), re.M):
            counts[FLAVOURS.get(flavour, flavour)] += 1
        cells = sum(counts.values())
        if not cells:
            print(f"vt mix: {name} holds no kit cells")
            failed = True
            continue
        share = counts["slvt"] / cells
        figures = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
        verdict = "ok" if share <= arguments.most_slvt else "over"
        print(f"vt mix: {name}: {cells} cells ({figures}), slvt {100 * share:.1f}% against {100 * arguments.most_slvt:.0f}%: {verdict}")
        failed |= share > arguments.most_slvt
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
