#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from clock_report import read_pending, read_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, metavar="CORNER=PATH")
    parser.add_argument("--limit", type=float, required=True, help="clock-pin slew limit, ps")
    parser.add_argument("--limit-corner", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = ["slew at every pin of the clock trees, flat block (ps)", ""]
    lines.append(f"{'corner':<8}{'pins':>8}{'max':>8}{'at sinks':>10}  {'limit':<8}{'over':>6}  worst pin")
    failed = False
    over_limit = 0
    for item in args.table:
        corner, path = item.split("=", 1)
        try:
            rows = read_table(path)
        except (OSError, ValueError) as error:
            lines.append(f"{corner:<8}can't read {path}: {error}")
            failed = True
            continue
        slews = {}
        sinks = 0.0
        for role, pin, _, _, slew in rows:
            slews[pin] = max(slew, slews.get(pin, 0.0))
            if role == "sink":
                sinks = max(sinks, slew)
        if not slews:
            lines.append(f"{corner:<8}no clock pins in {path}")
            failed = True
            continue
        worst = max(slews, key=slews.get)
        limited = corner == args.limit_corner
        over = sum(slew > args.limit for slew in slews.values()) if limited else 0
        over_limit += over
        limit = f"{args.limit:.0f}" if limited else "-"
        lines.append(f"{corner:<8}{len(slews):>8}{slews[worst]:>8.1f}{sinks:>10.1f}  {limit:<8}{over:>6}  {worst}")
        if limited:
            for pin in sorted(slews, key=slews.get, reverse=True)[:min(over, 20)]:
                lines.append(f"    {slews[pin]:7.1f}  {pin}")
    if args.limit_corner not in [item.split("=", 1)[0] for item in args.table]:
        lines.append(f"no table for the limit's corner {args.limit_corner}")
        failed = True

    lines.append("")
    if over_limit:
        text = f"{over_limit} clock pins over {args.limit:.0f} ps at {args.limit_corner}"
        if "clock_slew" in read_pending(args.pending):
            lines.append(f"open (clock_slew in signoff/pending): {text}")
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
