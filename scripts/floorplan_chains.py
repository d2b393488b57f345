"""Scan chain targets of a placed DEF, traced with the shift test's chain tracer."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "scan"))

from scan_chains import CHAINS, OUTPUT_PINS, PARTITION, Netlist  # noqa: E402

FLOP = re.compile(r"^SDF[HL]")
SPARE = re.compile(r"^spare_g\d+_")
LOCKUP = re.compile(r"^DLL")
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
TREE_BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
MESSAGES = 5


class Pins(dict):
    """An open pin reads as a net of its own that nothing drives."""

    def __init__(self, instance):
        super().__init__()
        self.instance = instance

    def __missing__(self, pin):
        return "%s/%s (open)" % (self.instance, pin)


class Drivers(dict):
    """Driver lookup that stops a chain which comes back on itself."""

    def __init__(self):
        super().__init__()
        self.seen = set()
        self.chain = None

    def __getitem__(self, net):
        if net in self.seen:
            raise SystemExit("chain %s: net %s is reached twice, so the chain is a loop" % (self.chain, net))
        self.seen.add(net)
        return super().__getitem__(net)


class PlacedNetlist(Netlist):
    """The tracer's view of a placed DEF: nets on a port take the port's name."""

    def __init__(self, design):
        self.ports = set(design["pins"])
        self.instances = {}
        self.drivers = Drivers()
        pins = {}
        for net, connections in design["nets"].items():
            ports = sorted(pin for instance, pin in connections if instance == "PIN")
            name = ports[0] if ports else net
            for instance, pin in connections:
                if instance != "PIN":
                    pins.setdefault(instance, Pins(instance))[pin] = name
        for instance, component in design["components"].items():
            cell = component["master"]
            connections = pins.get(instance, Pins(instance))

            # no text offsets, as a DEF is never rewritten by the tracer's skip
            self.instances[instance] = (cell, connections, 0, 0)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or (cell == PARTITION and pin.startswith("scan_out[")):
                    self.drivers[net] = (instance, pin)
        for instance in pins.keys() - self.instances.keys():
            self.instances[instance] = ("", pins[instance], 0, 0)

    def trace(self, chain, partition=None):
        self.drivers.seen = set()
        self.drivers.chain = chain
        return super().trace(chain, partition)

    def cell(self, instance):
        return self.instances[instance][0]

    def pin(self, instance, name):
        return self.instances[instance][1][name]

    def clock_source(self, net):
        """Net at the root of a clock tree's buffers, the net itself before the tree is built."""
        for _ in range(64):
            driver = dict.get(self.drivers, net)
            if driver is None or not TREE_BUFFER.match(self.cell(driver[0])):
                break
            net = self.pin(driver[0], "A")
        return net

    def clock_port(self, net, depth=0):
        """Port behind a clock net, through clock gates, buffers and inverters."""
        if net in self.ports:
            return net
        driver = dict.get(self.drivers, net)
        if driver is None or depth > 64:
            return "none"
        instance, _ = driver
        cell = self.cell(instance)
        if cell.startswith("ICG"):
            return self.clock_port(self.pin(instance, "CLK"), depth + 1)
        if CLOCK_BUFFER.match(cell):
            return self.clock_port(self.pin(instance, "A"), depth + 1)
        return instance


class PartitionSegments:
    """Stands in for the partition at the top, where each partition is one segment."""

    def __init__(self):
        self.pins = []

    def trace(self, chain):
        self.pins.append(chain)
        return {"flops": 0, "latches": 0, "inversions": 0, "elements": []}


def report(failures, problems, text):
    for problem in problems[:MESSAGES]:
        failures.items.append(text % problem)
    if len(problems) > MESSAGES:
        failures.items.append("%d more like the above" % (len(problems) - MESSAGES))


def check_ports(design, failures):
    for direction in ("scan_in", "scan_out"):
        found = sorted(name for name in design["pins"] if re.match(r"^%s\[\d+\]$" % direction, name))
        expected = ["%s[%d]" % (direction, chain) for chain in range(CHAINS)]
        failures.check(found == sorted(expected), "%d %s pins, not %s[0] to %s[%d]" % (
            len(found), direction, direction, direction, CHAINS - 1))


def check_segment(netlist, chain, elements, failures):
    """Own flops and lockups of a chain, from its first own element to scan_out."""
    clock = None
    lockups = 0
    for index, element in enumerate(elements):
        cell = netlist.cell(element)
        if LOCKUP.match(cell):
            lockups += 1
            before = elements[index - 1] if index else None
            if before is None or not FLOP.match(netlist.cell(before)):
                failures.items.append("chain %d: lockup %s does not follow a scan flop" % (chain, element))
            elif netlist.clock_source(netlist.pin(element, "CLK")) != netlist.clock_source(netlist.pin(before, "CLK")):
                failures.items.append("chain %d: lockup %s is clocked by %s, not by %s like %s before it" % (
                    chain, element, netlist.pin(element, "CLK"), netlist.pin(before, "CLK"), before))
            clock = None
            continue
        if not FLOP.match(cell):
            failures.items.append("chain %d: %s (%s) is on the chain" % (chain, element, cell))
            continue
        domain = netlist.clock_port(netlist.pin(element, "CLK"))
        failures.check(clock is None or domain == clock,
                       "chain %d: no lockup between %s on %s and %s on %s" % (
                           chain, elements[index - 1], clock, element, domain))
        clock = domain
    failures.check(elements and LOCKUP.match(netlist.cell(elements[-1])),
                   "chain %d: scan_out[%d] is not driven by a lockup" % (chain, chain))
    return lockups


def check_first_stages(netlist, chain, elements, failures):
    for index, element in enumerate(elements):
        if not FIRST_STAGE.search(element):
            continue
        after = elements[index + 1] if index + 1 < len(elements) else "scan_out[%d]" % chain
        cell = netlist.cell(after) if after in netlist.instances else "port"
        if cell == "port" or cell == PARTITION or LOCKUP.match(cell):
            failures.items.append("chain %d: synchronizer first stage %s is followed by %s" % (chain, element, after))


def check_chains(design, level, failures):
    """Chains of one level, with each partition as one segment at the top."""
    netlist = PlacedNetlist(design)
    check_ports(design, failures)

    lengths = []
    lockups = 0
    visits = {}
    for chain in range(CHAINS):
        segments = PartitionSegments()
        try:
            found = netlist.trace(chain, segments if level == "top" else None)
        except SystemExit as error:
            failures.items.append(str(error.code))
            continue
        elements = found["elements"]
        check_first_stages(netlist, chain, elements, failures)

        if level == "top":
            partitions = [element for element in elements if netlist.cell(element) == PARTITION]
            expected = ["u_partition_%d" % index for index in range(4)]
            failures.check(elements[:4] == expected and partitions == expected,
                           "chain %d: runs through %s, not %s from scan_in" % (chain, partitions, expected))
            failures.check(segments.pins == [chain] * 4,
                           "chain %d: uses partition chains %s" % (chain, list(reversed(segments.pins))))
            elements = [element for element in elements if netlist.cell(element) != PARTITION]
        else:
            failures.check(found["latches"] == 1, "chain %d: %d lockups, not 1" % (chain, found["latches"]))

        lockups += check_segment(netlist, chain, elements, failures)
        lengths.append(sum(1 for element in elements if FLOP.match(netlist.cell(element))))
        for element in elements:
            visits[element] = visits.get(element, 0) + 1

    # spare flops stand outside the chains
    flops = [name for name, component in design["components"].items()
             if FLOP.match(component["master"]) and not SPARE.match(name)]
    latches = [name for name, component in design["components"].items() if LOCKUP.match(component["master"])]
    report(failures, sorted(name for name in flops + latches if visits.get(name, 0) == 0), "%s is on no chain")
    report(failures, sorted(name for name, count in visits.items() if count > 1), "%s is on more than one chain")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= 1,
                       "chain lengths differ by %d flops (%d to %d)" % (max(lengths) - min(lengths), min(lengths), max(lengths)))
    return lengths, lockups
