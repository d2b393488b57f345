#!/usr/bin/env python3
"""Static modulo schedule of one permutation group, written as rtl/qrd_schedule_pkg.sv.

The script exits with status 1, and writes nothing, on any unit conflict or
broken operand dependency.
"""

import argparse
import ast
import operator
import re
import sys

LATENCY_NAMES = ("SUMSQ_LATENCY", "ROOT_LATENCY", "PHASE_LATENCY",
                 "VECTOR_LATENCY", "LANE_LATENCY", "TREE_LATENCY")

BINARY = {ast.Add: operator.add, ast.Sub: operator.sub,
          ast.Mult: operator.mul, ast.Div: operator.floordiv}


class ScheduleError(Exception):
    pass


def evaluate(node, known):
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name) and node.id in known:
        return known[node.id]
    if isinstance(node, ast.BinOp) and type(node.op) in BINARY:
        return BINARY[type(node.op)](evaluate(node.left, known), evaluate(node.right, known))
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -evaluate(node.operand, known)
    raise ScheduleError("cannot evaluate %s" % ast.dump(node))


def read_package(path):
    constants = {}
    pattern = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("//")[0])
            if match:
                expression = ast.parse(match.group(2).strip(), mode="eval").body
                constants[match.group(1)] = evaluate(expression, constants)
    for name in LATENCY_NAMES + ("GROUP_SLOT",):
        if name not in constants:
            raise ScheduleError("%s missing from %s" % (name, path))
    for name in LATENCY_NAMES:
        if constants[name] < 1:
            raise ScheduleError("%s = %d, every unit has a registered output"
                                % (name, constants[name]))
    return constants


class Value:
    def __init__(self, name, producer, latency, width):
        self.name = name
        self.producer = producer
        self.latency = latency
        self.width = width
        self.readers = []


class Operation:
    def __init__(self, name, unit, reads):
        self.name = name
        self.unit = unit
        self.reads = reads
        self.time = None


class Tree:
    """Operations and values of one group."""

    def __init__(self, constants):
        self.constants = constants
        self.operations = {}
        self.values = {}

    def operation(self, name, unit, reads, outputs=()):
        op = Operation(name, unit, list(reads))
        self.operations[name] = op
        for value_name, latency, width in outputs:
            self.values[value_name] = Value(value_name, op, latency, width)
        return op

    def build(self):
        c = self.constants
        x_entry = 2 * c["X_WIDTH"]
        u_entry = 2 * c["U_WIDTH"]
        d_entry = 2 * c["D_WIDTH"]
        root_s = c["Q_WIDTH"]
        root_a = 1 + c["Y_WIDTH"] + c["E_WIDTH"] + c["Q_WIDTH"]
        root_w = 1 + c["Y_WIDTH"] + c["E_WIDTH"]
        slot = 32
        sumsq = c["SUMSQ_LATENCY"]
        root = c["ROOT_LATENCY"]
        phase = c["PHASE_LATENCY"]
        vector = c["VECTOR_LATENCY"]
        lane = c["LANE_LATENCY"]
        dot = lane + c["TREE_LATENCY"]

        # tone load: raw 16-bit columns, and the task word (valid, group, slot, exponent)
        load_outputs = [("COL_IN%d" % j, 0, 4 * 32) for j in range(4)]
        load_outputs.append(("TASK", 0, 1 + 1 + 7 + 6))
        self.operation("LOAD", "load", [], load_outputs)

        # step columns: pivot source, and the rows each step keeps
        pivot = ["COL_IN0", "COL1_S1", "COL2_S2", "COL3_S2"]
        for k in range(4):
            self.operation("SUMSQ%d" % k, "sumsq", [pivot[k]],
                           [("S%d" % k, sumsq, c["S_WIDTH"]), ("A%d" % k, sumsq, c["S_WIDTH"])])
            self.operation("ROOT_S%d" % k, "root", ["S%d" % k], [("RS%d" % k, root, root_s)])
            self.operation("ROOT_A%d" % k, "root", ["A%d" % k], [("RA%d" % k, root, root_a)])
            self.operation("PHASE%d" % k, "phase",
                           [pivot[k], "S%d" % k, "A%d" % k, "RS%d" % k, "RA%d" % k],
                           [("PG%d" % k, phase, 2 * c["PG_WIDTH"]), ("W%d" % k, phase, c["S_WIDTH"]),
                            ("ALPHA%d" % k, phase, slot)])
            self.operation("ROOT_W%d" % k, "root", ["W%d" % k],
                           [("RW%d" % k, root, root_w), ("SIGMA%d" % k, root, slot)])

        self.operation("VECTOR0", "vector", ["PG0", "COL_IN0", "RW0"],
                       [("U0", vector, 4 * u_entry), ("U_SLOT0", vector, 4 * slot)])
        self.operation("VECTOR1", "vector", ["PG1", "COL1_S1", "RW1"],
                       [("U1", vector, 3 * u_entry), ("U_SLOT1", vector, 3 * slot)])
        self.operation("VECTOR2", "vector", ["PG2", "PG3", "COL2_S2", "COL3_S2", "RW2", "RW3"],
                       [("U2", vector, 4 * u_entry), ("U_SLOT2", vector, 4 * slot)])

        # step 1 on columns 1-3, step 2 on 2-3, then the packed pair of 2-row steps
        for j in (1, 2, 3):
            self.operation("DOT1_%d" % j, "lane", ["U0", "COL_IN%d" % j],
                           [("D1_%d" % j, dot, d_entry)])
            self.operation("UPDATE1_%d" % j, "lane", ["U0", "COL_IN%d" % j, "D1_%d" % j],
                           [("COL%d_S1" % j, lane, 3 * x_entry), ("R0_%d" % j, lane, slot)])
        for j in (2, 3):
            self.operation("DOT2_%d" % j, "lane", ["U1", "COL%d_S1" % j],
                           [("D2_%d" % j, dot, d_entry)])
            self.operation("UPDATE2_%d" % j, "lane", ["U1", "COL%d_S1" % j, "D2_%d" % j],
                           [("COL%d_S2" % j, lane, 2 * x_entry), ("R1_%d" % j, lane, slot)])
        self.operation("DOT3", "lane", ["U2", "COL2_S2", "COL3_S2"], [("D3", dot, 2 * d_entry)])
        self.operation("UPDATE3", "lane", ["U2", "COL2_S2", "COL3_S2", "D3"],
                       [("R3", lane, 4 * slot)])

        # result words: R block on ports 0-3, reflector block on the same ports
        words = [
            ("WRITE_R0", 0, ["ALPHA0", "R0_1", "R0_2", "R0_3"]),
            ("WRITE_R1", 1, ["ALPHA1", "R1_2", "R1_3", "ALPHA2"]),
            ("WRITE_R2", 2, ["R3", "ALPHA3"]),
            ("WRITE_R3", 3, ["R3"]),
            ("WRITE_F0", 0, ["U_SLOT0"]),
            ("WRITE_F1", 1, ["U_SLOT1", "U_SLOT2"]),
            ("WRITE_F2", 2, ["U_SLOT2", "SIGMA0"]),
            ("WRITE_F3", 3, ["SIGMA1", "SIGMA2", "SIGMA3"]),
        ]
        for name, port, reads in words:
            self.operation(name, "port%d" % port, reads + ["TASK"])

        for op in self.operations.values():
            for value_name in op.reads:
                if value_name not in self.values:
                    raise ScheduleError("%s reads %s, which nothing produces" % (op.name, value_name))
                self.values[value_name].readers.append(op)


def ready_time(tree, op):
    times = [tree.values[name].producer.time + tree.values[name].latency for name in op.reads]
    return max(times) if times else 0


def heights(tree):
    memo = {}

    def height(op):
        if op.name not in memo:
            below = [value.latency + height(reader)
                     for value in tree.values.values() if value.producer is op
                     for reader in value.readers]
            memo[op.name] = max(below) if below else 0
        return memo[op.name]

    return {name: height(op) for name, op in tree.operations.items()}


def place(tree, slot):
    """List scheduling: the ready operation with the longest tail goes first."""
    used = {}
    height = heights(tree)
    for op in tree.operations.values():
        op.time = None
    load = tree.operations["LOAD"]
    load.time = -1
    pending = [op for op in tree.operations.values() if op is not load]
    while pending:
        ready = [op for op in pending
                 if all(tree.values[name].producer.time is not None for name in op.reads)]
        if not ready:
            raise ScheduleError("the reflection tree has a cycle")
        op = max(ready, key=lambda candidate: (height[candidate.name],
                                               -ready_time(tree, candidate), candidate.name))
        taken = used.setdefault(op.unit, set())
        if len(taken) >= slot:
            raise ScheduleError("unit %s needs more than %d issues a slot" % (op.unit, slot))
        # operands are read from context fields, which hold a value from the cycle after its write
        time = max(ready_time(tree, op), 0)
        while time % slot in taken:
            time += 1
        taken.add(time % slot)
        op.time = time
        pending.remove(op)


def cost(tree, slot):
    bits = sum(value.width * depth(tree, value, slot) for value in tree.values.values())
    return (task_latency(tree), bits)


def search(tree, slot, budget):
    """Depth-first search for the shortest task latency, tried target by target.

    An operation may issue between its operands' readiness and the latest time
    that still fits its longest tail into the target. The list schedule stands
    when the node budget runs out first.
    """
    place(tree, slot)
    fallback = {name: op.time for name, op in tree.operations.items()}
    limit = task_latency(tree)
    order = sorted((op for op in tree.operations.values() if op.unit != "load"),
                   key=lambda op: (op.time, op.name))
    height = heights(tree)
    for op in order:
        op.time = None
    for op in order:
        op.time = max(ready_time(tree, op), 0)
    bound = max(op.time + height[op.name] + 1 for op in order)
    for op in order:
        op.time = None
    for target in range(bound, limit):
        used = {}
        nodes = [0]

        def visit(index):
            nodes[0] += 1
            if nodes[0] > budget:
                return False
            if index == len(order):
                return True
            op = order[index]
            earliest = max(ready_time(tree, op), 0)
            latest = target - 1 - height[op.name]
            taken = used.setdefault(op.unit, set())
            for time in range(earliest, min(latest, earliest + slot - 1) + 1):
                if time % slot in taken:
                    continue
                taken.add(time % slot)
                op.time = time
                if visit(index + 1):
                    return True
                taken.discard(time % slot)
                op.time = None
            return False

        if visit(0):
            return
        for op in order:
            op.time = None
    for name, op in tree.operations.items():
        op.time = fallback[name]


def check(tree, slot):
    """Independent check of a placed schedule; returns the list of faults."""
    faults = []
    issues = {}
    for op in tree.operations.values():
        if op.unit == "load":
            continue
        other = issues.setdefault((op.unit, op.time % slot), op)
        if other is not op:
            faults.append("%s and %s both issue on %s at phase %d"
                          % (other.name, op.name, op.unit, op.time % slot))
    for op in tree.operations.values():
        for name in op.reads:
            value = tree.values[name]
            written = value.producer.time + value.latency
            if op.time < written or op.time < 0:
                faults.append("%s reads %s at %d, before it is written at %d"
                              % (op.name, name, op.time, written))
    counts = {}
    for op in tree.operations.values():
        counts[op.unit] = counts.get(op.unit, 0) + 1
    expected = {"lane": 12, "root": 12, "sumsq": 4, "phase": 4, "vector": 3}
    for unit, count in expected.items():
        if counts.get(unit) != count:
            faults.append("%d %s issues, %d expected" % (counts.get(unit, 0), unit, count))
    return faults


def depth(tree, value, slot):
    written = value.producer.time + value.latency
    return max([(reader.time - written + slot - 1) // slot for reader in value.readers] + [0])


def write_package(tree, slot, path, script):
    ops = tree.operations
    lines = ["// generated by %s from the unit latencies in qrd_pkg, do not edit" % script,
             "package qrd_schedule_pkg;", "",
             "  // not every constant has a user in every configuration",
             "  /* verilator lint_off UNUSEDPARAM */", ""]

    def array(name, op_names):
        times = ", ".join(str(ops[n].time) for n in op_names)
        lines.append("  localparam int %s [%d] = '{%s};" % (name, len(op_names), times))

    lines.append("  // issue times from the task start")
    array("SUMSQ_T", ["SUMSQ%d" % k for k in range(4)])
    array("ROOT_S_T", ["ROOT_S%d" % k for k in range(4)])
    array("ROOT_A_T", ["ROOT_A%d" % k for k in range(4)])
    array("PHASE_T", ["PHASE%d" % k for k in range(4)])
    array("ROOT_W_T", ["ROOT_W%d" % k for k in range(4)])
    array("VECTOR_T", ["VECTOR%d" % v for v in range(3)])
    array("DOT1_T", ["DOT1_%d" % j for j in (1, 2, 3)])
    array("UPDATE1_T", ["UPDATE1_%d" % j for j in (1, 2, 3)])
    array("DOT2_T", ["DOT2_%d" % j for j in (2, 3)])
    array("UPDATE2_T", ["UPDATE2_%d" % j for j in (2, 3)])
    lines.append("  localparam int DOT3_T = %d;" % ops["DOT3"].time)
    lines.append("  localparam int UPDATE3_T = %d;" % ops["UPDATE3"].time)
    array("WRITE_R_T", ["WRITE_R%d" % j for j in range(4)])
    array("WRITE_F_T", ["WRITE_F%d" % j for j in range(4)])
    lines.append("")

    lines.append("  // registers a context field keeps, one per slot of its life")
    groups = [("S", ["S%d" % k for k in range(4)]), ("A", ["A%d" % k for k in range(4)]),
              ("RS", ["RS%d" % k for k in range(4)]), ("RA", ["RA%d" % k for k in range(4)]),
              ("PG", ["PG%d" % k for k in range(4)]), ("W", ["W%d" % k for k in range(4)]),
              ("ALPHA", ["ALPHA%d" % k for k in range(4)]), ("RW", ["RW%d" % k for k in range(4)]),
              ("SIGMA", ["SIGMA%d" % k for k in range(4)]), ("U", ["U%d" % v for v in range(3)]),
              ("U_SLOT", ["U_SLOT%d" % v for v in range(3)]),
              ("COL_IN", ["COL_IN%d" % j for j in range(4)]),
              ("COL_S1", ["COL%d_S1" % j for j in (1, 2, 3)]),
              ("R0", ["R0_%d" % j for j in (1, 2, 3)]), ("D1", ["D1_%d" % j for j in (1, 2, 3)]),
              ("COL_S2", ["COL%d_S2" % j for j in (2, 3)]),
              ("R1", ["R1_%d" % j for j in (2, 3)]), ("D2", ["D2_%d" % j for j in (2, 3)])]
    for name, members in groups:
        depths = ", ".join(str(depth(tree, tree.values[m], slot)) for m in members)
        lines.append("  localparam int %s_DEPTH [%d] = '{%s};" % (name, len(members), depths))
    for name in ("D3", "R3", "TASK"):
        lines.append("  localparam int %s_DEPTH = %d;" % (name, depth(tree, tree.values[name], slot)))
    lines.append("")

    lines.append("  // cycles from the task start to the last result word")
    lines.append("  localparam int TASK_LATENCY = %d;" % task_latency(tree))
    lines.append("  localparam int TASKS_IN_FLIGHT = %d;" % tasks_in_flight(tree, slot))
    lines.append("")
    lines.append("  function automatic int slot_phase(int t);")
    lines.append("    return ((t %% %d) + %d) %% %d;" % (slot, slot, slot))
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // tap 0 is the producer's own output, tap n the field's nth register")
    lines.append("  function automatic int tap(int read_time, int write_time);")
    lines.append("    return (read_time - write_time + %d) / %d;" % (slot - 1, slot))
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def task_latency(tree):
    writes = [op.time for op in tree.operations.values() if op.unit.startswith("port")]
    # the write register drives the port one cycle after its issue
    return max(writes) + 1


def tasks_in_flight(tree, slot):
    return (task_latency(tree) + 1 + slot - 1) // slot


def report(tree, slot):
    rows = []
    for op in sorted(tree.operations.values(), key=lambda o: (o.time, o.name)):
        rows.append("%-10s %-7s t=%4d phase=%2d" % (op.name, op.unit, op.time, op.time % slot))
    bits = 0
    for value in tree.values.values():
        bits += value.width * depth(tree, value, slot)
    rows.append("task latency %d cycles, %d tasks in flight, %d context register bits an engine"
                % (task_latency(tree), tasks_in_flight(tree, slot), bits))
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", default="rtl/qrd_pkg.sv")
    parser.add_argument("--output", default="rtl/qrd_schedule_pkg.sv")
    parser.add_argument("--report", action="store_true", help="print the placed operations")
    parser.add_argument("--budget", type=int, default=200000,
                        help="search nodes to visit before the best schedule is taken")
    args = parser.parse_args()
    try:
        constants = read_package(args.package)
        slot = constants["GROUP_SLOT"]
        tree = Tree(constants)
        tree.build()
        search(tree, slot, args.budget)
        faults = check(tree, slot)
        if faults:
            raise ScheduleError("\n".join(faults))
    except ScheduleError as error:
        sys.stderr.write("gen_schedule: %s\n" % error)
        return 1
    if args.report:
        print(report(tree, slot))
    write_package(tree, slot, args.output, "scripts/gen_schedule.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
