#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from clock_report import read_pending


def read_report(path):
    text = Path(path).read_text()
    header = re.match(r"flat timing of charoite_qrd, mode (\S+), corner (\S+)\n", text)
    if not header or not text.rstrip().endswith("end of report"):
        raise ValueError("no header or cut short")
    figures = {}
    for check, name, value in re.findall(r"^figure (\w+) (\w+) (-?[\d.]+)$", text, re.M):
        figures.setdefault(check, {})[name] = float(value)
    return header.group(1), header.group(2), figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    names = ("worst_slack", "tns", "violators", "crossing_worst_slack")
    lines = ["flat timing of charoite_qrd with both levels' parasitics (ps)", ""]
    lines.append(f"{'mode':<12}{'corner':<8}{'check':<7}{'WNS':>9}{'TNS':>12}{'failing':>9}{'crossing WNS':>14}"
                 f"{'unannotated':>13}")
    misses = []
    broken = []
    for path in args.reports:
        try:
            mode, corner, figures = read_report(path)
            annotation = figures.pop("annotation")
            if not figures or any(name not in values for values in figures.values() for name in names):
                raise ValueError("a check lacks its figures")
        except (OSError, ValueError, KeyError) as error:
            broken.append(f"{path}: {error}")
            continue
        unannotated = int(annotation["unannotated"] + annotation["partial"])
        if unannotated:
            misses.append(("flat_parasitics", f"{unannotated} drivers without full parasitics in {path}"))
        for check, values in sorted(figures.items()):
            lines.append(f"{mode:<12}{corner:<8}{check:<7}{values['worst_slack']:>9.1f}{values['tns']:>12.1f}"
                         f"{int(values['violators']):>9}{values['crossing_worst_slack']:>14.1f}{unannotated:>13}")
            if values["worst_slack"] < 0:
                misses.append((f"flat_{check}_{mode}", f"{check} {values['worst_slack']:.1f} ps in {mode} at {corner}"))

    lines.append("")
    failed = bool(broken)
    lines += [f"FAIL: missing or unread report {item}" for item in broken]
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
