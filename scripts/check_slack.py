#!/usr/bin/env python3
"""Fail on negative placed setup slack that the open items don't list."""
import argparse
import re
import sys


def read_slack(path):
    values = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(worst slack|tns)(?:\s+max)?\s+(-?[0-9.]+)\s*$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def listed(pending, level):
    try:
        with open(pending) as rows:
            keys = [row.split()[0] for row in rows if row.strip() and not row.startswith("#")]
    except FileNotFoundError:
        return False
    return any(key == f"{level}:slack" or key.startswith(f"{level}:slack:") for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        values = read_slack(args.report)
    except OSError as error:
        print(f"{args.level}: cannot read {args.report}: {error}")
        return 1
    if "worst slack" not in values or "tns" not in values:
        print(f"{args.level}: no worst slack or tns line in {args.report}")
        return 1

    worst = values["worst slack"]
    print(f"{args.level}: placed worst slack {worst:.1f} ps, tns {values['tns']:.1f} ps")
    if worst < 0 and not listed(args.pending, args.level):
        print(f"{args.level}: negative slack that {args.pending} does not list")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
