#!/usr/bin/env python3
"""Static IR drop of each level against its share, and of the levels together."""

import argparse
import json
import os
import re
import sys
import tomllib


def level_share(limits_path):
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    return limits["limits"]["ir_drop_pct"]


def drops(report_path):
    """Drop in percent and millivolts for each supply net, or a reason why there is none."""
    with open(report_path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if not check:
        skipped = " (the run left it out)" if "ir" in report.get("not_run", []) else ""
        return None, "the report has no IR check" + skipped
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        share = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        volts = re.search(r"([-+0-9.eE]+) mV", item.get("text", ""))
        if item["status"] == "error" or not share:
            return None, "no figure for %s: %s" % (net, item.get("text", ""))
        found[net] = (float(share.group(1)), float(volts.group(1)) if volts else None)
    if not found:
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            return None, "the report has neither a drop per net nor ir_drop_pct"
        found["any"] = (float(figure), report.get("figures", {}).get("ir_drop_mv"))
    return found, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=3, action="append", required=True, metavar=("LEVEL", "REPORT", "LIMITS"),
                        help="a level's name, its sign-off report.json and its limits file")
    parser.add_argument("--total", type=float, default=3.0, help="drop of a rail for all levels together, percent")
    args = parser.parse_args()

    failures = []
    levels = {}
    for level, report_path, limits_path in args.report:
        for path in (report_path, limits_path):
            if not os.path.isfile(path):
                failures.append("%s: %s does not exist" % (level, path))
        if not os.path.isfile(report_path) or not os.path.isfile(limits_path):
            continue
        share = level_share(limits_path)
        found, reason = drops(report_path)
        if found is None:
            failures.append("%s: %s" % (level, reason))
            continue
        levels[level] = found
        for net, (percent, millivolts) in sorted(found.items()):
            shown = "%.3g mV" % millivolts if millivolts is not None else "mV not given"
            verdict = "ok" if percent <= share else "over"
            print("ir drop: %s %s: %.3f%% (%s) against its share of %.1f%%: %s" % (level, net, percent, shown, share, verdict))
            if percent > share:
                failures.append("%s %s drops %.3f%%, over its share of %.1f%%" % (level, net, percent, share))

    # the drops of the levels add on every rail
    if len(levels) == len(args.report):
        nets = sorted(set().union(*(found.keys() for found in levels.values())) - {"any"}) or ["any"]
        for net in nets:
            parts = []
            for level, found in levels.items():
                if net in found:
                    parts.append(found[net][0])
                elif "any" in found:
                    parts.append(found["any"][0])
                else:
                    failures.append("%s has no drop for %s" % (level, net))
            total = sum(parts)
            verdict = "ok" if total <= args.total else "over"
            print("ir drop: %s summed over %s: %.3f%% against %.1f%%: %s" % (net, ", ".join(levels), total, args.total, verdict))
            if total > args.total:
                failures.append("%s drops %.3f%% over all levels, over %.1f%%" % (net, total, args.total))

    for item in failures:
        print("FAIL: " + item)
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
