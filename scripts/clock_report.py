#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise ValueError(f"{path} is cut short")
    rows = []
    for line in lines:
        if line.startswith("#") or line.startswith("role\t"):
            continue
        role, pin, late, early, slew = line.split("\t")
        rows.append((role, pin, late, early, float(slew)))
    return rows


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) ([-\d.]+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def read_locations(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    locations = {}
    for component in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", component)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", component)
        if name and place:
            locations[name.group(1).replace("\\", "")] = int(place.group(1)) / scale
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--cap", type=float, required=True, help="insertion delay limit, ps")
    parser.add_argument("--skew", type=float, required=True, help="skew limit, ps")
    parser.add_argument("--top-budget", type=float, required=True, help="block pin to partition pin, ps")
    parser.add_argument("--partition-budget", type=float, required=True, help="partition pin to sink, ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        outline = read_outline(args.outline)
        locations = read_locations(args.def_file)
        west_edge = outline["top_margin"] + outline["west_width"]
        east_edge = outline["top_width"] - outline["top_margin"] - outline["east_width"]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"clock report: can't read the inputs: {error}", file=sys.stderr)
        return 1

    # sinks by partition instance, and top sinks by strip
    groups = {}
    roots = {}
    unplaced = []
    for role, pin, late, early, _ in rows:
        instance = pin.rsplit("/", 1)[0]
        match = re.match(r"(u_partition_\d+)/", pin)
        if role == "root":
            roots.setdefault(match.group(1), []).append(float(late))
            continue
        if role != "sink":
            continue
        if match:
            group = match.group(1)
        elif instance not in locations:
            unplaced.append(instance)
            continue
        elif locations[instance] < west_edge:
            group = "west strip"
        elif locations[instance] >= east_edge:
            group = "east strip"
        else:
            group = "channels"
        groups.setdefault(group, []).append(float(late))
    if unplaced:
        print(f"clock report: {len(unplaced)} top sinks are not in {args.def_file}, first {unplaced[0]}",
              file=sys.stderr)
        return 1
    if len(roots) != 4 or not groups:
        print("clock report: the table lacks the partition clock roots or the sinks", file=sys.stderr)
        return 1

    lines = [f"clock clk, late arrivals at SS with the constraints' derates (ps), from {args.table}", ""]
    lines.append(f"{'group':<16}{'sinks':>8}{'min':>9}{'mean':>9}{'max':>9}  cap {args.cap:.0f}")
    over_cap = []
    every = []
    for group in sorted(groups):
        values = groups[group]
        every += values
        status = "ok" if max(values) <= args.cap else "OVER"
        if status == "OVER":
            over_cap.append(group)
        lines.append(f"{group:<16}{len(values):>8}{min(values):>9.1f}{sum(values) / len(values):>9.1f}"
                     f"{max(values):>9.1f}  {status}")
    skew = max(every) - min(every)
    lines.append(f"{'all sinks':<16}{len(every):>8}{min(every):>9.1f}{sum(every) / len(every):>9.1f}"
                 f"{max(every):>9.1f}")
    lines.append("")
    lines.append(f"skew (max - min over all sinks) {skew:.1f} ps, limit {args.skew:.0f} ps: "
                 f"{'ok' if skew <= args.skew else 'OVER'}")
    lines.append("")

    # shares of the plan's budget
    lines.append(f"{'partition':<16}{'top share':>10}{'own share':>10}  budgets {args.top_budget:.0f} and "
                 f"{args.partition_budget:.0f}")
    for instance in sorted(roots):
        top_share = max(roots[instance])
        own_share = max(groups[instance]) - min(roots[instance])
        status = "ok" if top_share <= args.top_budget and own_share <= args.partition_budget else "over budget"
        lines.append(f"{instance:<16}{top_share:>10.1f}{own_share:>10.1f}  {status}")

    misses = []
    if over_cap:
        misses.append(("clock_insertion", f"insertion over {args.cap:.0f} ps in {', '.join(over_cap)}"))
    if skew > args.skew:
        misses.append(("clock_skew", f"skew {skew:.1f} ps over {args.skew:.0f} ps"))
    pending = read_pending(args.pending)
    failed = False
    lines.append("")
    for key, text in misses:
        if key in pending:
            lines.append(f"open ({key} in signoff/pending): {text}")
        else:
            lines.append(f"FAIL: {text}")
            failed = True
    lines.append("FAIL" if failed else "PASS")
    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
