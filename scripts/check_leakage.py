#!/usr/bin/env python3
"""Logic leakage of the block at the slow corner, SRAMs apart, against its limit."""

import argparse
import json
import sys


def logic_leakage(path):
    """SS leakage of a level's own cells in mW, or a reason why there is none."""
    try:
        with open(path) as breakdown_file:
            rows = json.load(breakdown_file)["leakage_ss"]
    except (OSError, KeyError, ValueError) as error:
        return None, f"{path}: no leakage table ({error})"
    table = {row[0]: row for row in rows}
    if "all" not in table or "SRAMs" not in table:
        return None, f"{path}: the leakage table has no 'all' or 'SRAMs' row"
    try:
        total = float(table["all"][2])
        srams = float(table["SRAMs"][2])
    except (IndexError, ValueError):
        return None, f"{path}: unreadable leakage figures {table['all']} {table['SRAMs']}"
    # the top's run leaves the partitions at nothing; they are added below
    blocks = float(table["partitions"][2]) if "partitions" in table else 0.0
    return total - srams - blocks, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's breakdown.json")
    parser.add_argument("--top", required=True, help="the top's breakdown.json")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--limit", type=float, required=True, help="mW")
    arguments = parser.parse_args()

    partition, problem = logic_leakage(arguments.partition)
    if problem:
        print(f"leakage: FAIL, {problem}")
        return 1
    top, problem = logic_leakage(arguments.top)
    if problem:
        print(f"leakage: FAIL, {problem}")
        return 1

    block = top + arguments.copies * partition
    verdict = "ok" if block <= arguments.limit else "over"
    print(f"leakage: partition {partition:.3f} mW, top {top:.3f} mW, "
          f"block {block:.3f} mW (top + {arguments.copies} x partition) against {arguments.limit:.1f} mW: {verdict}")
    return 0 if block <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
