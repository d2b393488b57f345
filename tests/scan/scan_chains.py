#!/usr/bin/env python3
"""Trace the scan chains of gate netlists and give their shift lengths."""

import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PARTITION = "qrd_partition"
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+ |[^()\s]*)\s*\)")


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        body = self.text[self.text.index(");") + 2:]
        offset = self.text.index(");") + 2
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            if cell in ("input", "output", "wire", "inout", "module", "assign"):
                continue
            connections = {}
            for pin, nets in CONNECTION.findall(pins):
                bits = net_list(nets)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net
            self.instances[name] = (cell, connections, match.start(3) + offset, match.end(3) + offset)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or (cell == PARTITION and pin.startswith("scan_out[")):
                    self.drivers[net] = (name, pin)

    def trace(self, chain, partition=None):
        """Elements from scan_in[chain] to scan_out[chain], with flops, latches and inversions."""
        net = f"scan_out[{chain}]"
        elements = []
        flops = 0
        latches = 0
        inversions = 0
        while net != f"scan_in[{chain}]":
            if net not in self.drivers:
                raise SystemExit(f"chain {chain}: net {net} has no driver and is not scan_in[{chain}]")
            name, pin = self.drivers[net]
            cell, connections, _, _ = self.instances[name]
            if cell == PARTITION:
                if partition is None:
                    raise SystemExit(f"chain {chain}: {name} needs the partition netlist")
                inner = int(pin[len("scan_out["):-1])
                inside = partition.trace(inner)
                flops += inside["flops"]
                latches += inside["latches"]
                inversions += inside["inversions"]
                elements.append(name)
                net = connections[f"scan_in[{inner}]"]
            elif cell.startswith("SDF"):
                flops += 1
                inversions += 1
                elements.append(name)
                net = connections["SI"]
            elif cell.startswith(("DLL", "DHL")):
                latches += 1
                elements.append(name)
                net = connections["D"]
            elif cell.startswith(("BUF", "HB")):
                net = connections["A"]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = connections["A"]
            else:
                raise SystemExit(f"chain {chain}: {name} ({cell}) is on the chain")
        elements.reverse()
        return {"flops": flops, "latches": latches, "inversions": inversions, "elements": elements}

    def skip(self, chain, position, path):
        """Copy in which the flop after the given one takes the given one's scan input."""
        elements = self.trace(chain)["elements"]
        if position + 1 >= len(elements) or not self.instances[elements[position + 1]][0].startswith("SDF"):
            raise SystemExit(f"chain {chain} has no scan flop after position {position}")
        bypassed = self.instances[elements[position]][1]["SI"]
        cell, connections, start, end = self.instances[elements[position + 1]]
        pins = self.text[start:end]
        new_pins = CONNECTION.sub(lambda m: f".SI({bypassed})" if m.group(1) == "SI" else m.group(0), pins)
        with open(path, "w") as handle:
            handle.write(self.text[:start] + new_pins + self.text[end:])
        return elements[position], elements[position + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist; the chains then run through the four partitions")
    parser.add_argument("--skip", help="CHAIN:POSITION, a flop of the partition to bypass in a copy")
    parser.add_argument("--copy", help="where the copy with the bypass goes")
    parser.add_argument("--plusargs", required=True, help="file for the bench's chain plusargs")
    args = parser.parse_args()

    partition = Netlist(args.partition)
    top = Netlist(args.top) if args.top else None
    words = []
    for chain in range(CHAINS):
        found = top.trace(chain, partition) if top else partition.trace(chain)
        print(f"scan chain {chain}: {found['flops']} flops, {found['latches']} lockup latches, "
              f"{found['inversions']} inversions")
        words.append(f"+delay_{chain}={found['flops']} +invert_{chain}={found['inversions'] % 2}")
    with open(args.plusargs, "w") as handle:
        handle.write(" ".join(words) + "\n")

    if args.skip:
        chain, position = (int(value) for value in args.skip.split(":"))
        bypassed, rewired = partition.skip(chain, position, args.copy)
        print(f"scan chain {chain}: copy {args.copy} bypasses {bypassed}, {rewired} takes its scan input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
