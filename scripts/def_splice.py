#!/usr/bin/env python3
"""Put the wiring of the changed nets from a routing session into a DEF."""

import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def net_entries(lines, start, end):
    entries = {}
    index = start + 1
    while index < end:
        stripped = lines[index].strip()
        if not stripped.startswith("- "):
            raise SystemExit(f"def_splice: line {index + 1} does not start a net: {stripped[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = stripped.split()[1]
        entries[name] = (first, index + 1)
        index += 1
    return entries


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return []
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the changed connections and no wires on them")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, name first")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    changed = []
    with open(arguments.nets) as handle:
        for line in handle:
            if line.strip():
                changed.append(line.split("\t")[0].strip())

    patched = read_lines(arguments.patched)
    routed = read_lines(arguments.routed)
    if section(patched, "VIAS") != section(routed, "VIAS"):
        raise SystemExit("def_splice: the routing session defined vias that the patched DEF lacks")

    patched_start, patched_end = nets_section(patched)
    routed_start, routed_end = nets_section(routed)
    patched_entries = net_entries(patched, patched_start, patched_end)
    routed_entries = net_entries(routed, routed_start, routed_end)

    replacement = {}
    for name in changed:
        if name not in patched_entries:
            raise SystemExit(f"def_splice: changed net {name} is not in the patched DEF")
        if name not in routed_entries:
            raise SystemExit(f"def_splice: changed net {name} is not in the routed DEF")
        first, last = routed_entries[name]
        text = routed[first:last]
        first_patched, last_patched = patched_entries[name]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(patched[first_patched:last_patched]).split("+")[0])
        pins = len(connections)
        if pins > 1 and not any("ROUTED" in line for line in text):
            raise SystemExit(f"def_splice: changed net {name} with {pins} pins was not routed")
        routed_connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(text).split("+")[0])
        if sorted(routed_connections) != sorted(connections):
            raise SystemExit(f"def_splice: changed net {name} has other pins in the routed DEF")
        replacement[first_patched] = (last_patched, text)

    output = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, text = replacement[index]
            output.extend(text)
            index = last
        else:
            output.append(patched[index])
            index += 1
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"def_splice: {len(replacement)} nets spliced into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
