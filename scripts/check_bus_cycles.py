#!/usr/bin/env python3
"""Compare the bus latency test's cycle counts with the specification's bus plan."""

import argparse
import os
import re
import sys

SECTION = "Bus paths and latency"


def simple_table(lines):
    """Rows of the first simple table in lines, each a list of cell texts."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+ *", line)]
    if len(borders) < 3:
        return None
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [line[start:end if index + 1 < len(spans) else None].strip() for index, (start, end) in enumerate(spans)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
    return rows


def plan(spec_path):
    """Cycles per path and partition, and the bound of each path, as the specification states them."""
    text = open(spec_path).read()
    bounds = {}
    for path, cycles in re.findall(r"^(Distribution|Result) latency\s+(\d+) cycles at most", text, re.M):
        bounds["distribution" if path == "Distribution" else "results"] = int(cycles)

    lines = text.splitlines()
    if SECTION not in lines:
        sys.exit("FAIL: %s has no section '%s'" % (spec_path, SECTION))
    rows = simple_table(lines[lines.index(SECTION):])
    if not rows:
        sys.exit("FAIL: no bus table under '%s'" % SECTION)

    # the last edge that a row fills is the path's cycle count
    cycles = {}
    for row in rows:
        path = "distribution" if row[0].startswith("Distribution") else "results" if row[0].startswith("Results") else None
        if path is None:
            continue
        filled = [index for index, cell in enumerate(row[1:]) if cell]
        for partition in re.findall(r"P(\d)", row[0]):
            cycles[(path, int(partition))] = filled[-1]
    return cycles, bounds


def measured(log_path):
    counts = {}
    passed = False
    pattern = (r"^partition (\d): distribution (\d+) to (\d+) cycles over (\d+) words, "
               r"results (\d+) to (\d+) cycles over (\d+) words \(first (\d+)\)")
    for line in open(log_path):
        found = re.match(pattern, line)
        if found:
            values = [int(value) for value in found.groups()]
            counts[values[0]] = {"distribution": values[1:4], "results": values[4:7], "first": values[7]}
        passed |= line.strip() == "BENCH PASS"
    return counts, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--log", help="the bus latency test's log")
    parser.add_argument("--plusargs", action="store_true", help="print the planned counts as the test's plusargs")
    args = parser.parse_args()

    if not os.path.isfile(args.spec):
        sys.exit("FAIL: %s does not exist" % args.spec)
    cycles, bounds = plan(args.spec)
    expected = {path: {cycles[key] for key in cycles if key[0] == path} for path in ("distribution", "results")}
    failures = []
    for path in ("distribution", "results"):
        if sorted(key[1] for key in cycles if key[0] == path) != [0, 1, 2, 3]:
            failures.append("the plan does not give the %s path of every partition" % path)
        if path not in bounds:
            failures.append("the specification gives no bound for the %s path" % path)
        if len(expected[path]) != 1:
            failures.append("the plan gives the %s path of the partitions different counts" % path)
    if failures:
        for item in failures:
            print("FAIL: " + item)
        sys.exit(1)

    # the test compares with one count a path, the same for every partition
    if args.plusargs:
        print("+distribution_cycles=%d +result_cycles=%d" % (expected["distribution"].pop(), expected["results"].pop()))
        return
    if not args.log or not os.path.isfile(args.log):
        sys.exit("FAIL: the bus latency log %s does not exist" % args.log)
    counts, passed = measured(args.log)

    print("%-10s %-13s %5s %9s %9s %6s %6s" % ("partition", "path", "plan", "measured", "words", "bound", ""))
    for partition in range(4):
        if partition not in counts:
            failures.append("no counts for partition %d" % partition)
            continue
        for path in ("distribution", "results"):
            low, high, words = counts[partition][path]
            planned = cycles[(path, partition)]
            shown = str(low) if low == high else "%d to %d" % (low, high)
            good = low == high == planned and high <= bounds[path] and words > 0
            if path == "results":
                good &= counts[partition]["first"] == planned
            print("%-10d %-13s %5d %9s %9d %6d %6s" % (partition, path, planned, shown, words, bounds[path], "ok" if good else "DIFFERS"))
            if not good:
                failures.append("partition %d %s takes %s cycles over %d words, the plan has %d and the bound %d"
                                % (partition, path, shown, words, planned, bounds[path]))
    if not passed:
        failures.append("the bus latency test did not end with BENCH PASS")
    for item in failures:
        print("FAIL: " + item)
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
