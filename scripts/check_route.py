#!/usr/bin/env python3
"""Fail on a routed layout's faults, and on negative slack that the open items don't list."""
import argparse
import re
import sys

COUNTS = ["unconstrained_endpoints", "unmatched_constraints", "illegal_macros", "unconnected_supplies",
          "unrouted_nets", "router_violations"]
SLACKS = ["setup_slack", "hold_slack"]


def read_report(path):
    values = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = re.match(r"^(\w+)\s+(-?[0-9.]+)$", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            values[match.group(1)] = float(match.group(2))
    return values


def pending_keys(path):
    try:
        with open(path) as rows:
            return {row.split()[0] for row in rows if row.strip() and not row.startswith("#")}
    except FileNotFoundError:
        return set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True, help="the checking session's log, for constraints that match nothing")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        values = read_report(args.report)
        with open(args.log) as log:
            unmatched = [line.strip() for line in log if re.search(r"\[WARNING STA-\d+\].*(not found|matches nothing|no objects|does nothing)", line)]
    except (OSError, ValueError) as error:
        print(f"{args.level} {args.mode}: {error}")
        return 1
    values["unmatched_constraints"] = len(unmatched)
    for line in unmatched[:5]:
        print(f"{args.level} {args.mode}: {line}")

    keys = pending_keys(args.pending)
    failed = 0
    for name in SLACKS + COUNTS:
        if name not in values:
            print(f"{args.level} {args.mode}: no {name} line in {args.report}")
            failed += 1
            continue
        value = values[name]
        bad = value < 0 if name in SLACKS else value > 0
        key = f"route_{name}_{args.mode}_{args.level}"
        state = "pass"
        if bad:
            state = "listed" if key in keys else "FAIL"
            failed += state == "FAIL"
        unit = " ps" if name in SLACKS else ""
        print(f"{args.level} {args.mode}: {name} {value:g}{unit} {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
