#!/usr/bin/env python3
"""Copy of a netlist in which spare flops carry the names of the registers
that an ECO made of them, so that an equivalence check pairs them by name."""

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="table of instance and register, with a header")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    names = {}
    with open(arguments.registers) as handle:
        handle.readline()
        for line in handle:
            if line.strip():
                instance, register = line.rstrip("\n").split("\t")
                names[instance] = register
    if not names:
        raise SystemExit("eco_register_names: no register in %s" % arguments.registers)

    with open(arguments.netlist) as handle:
        text = handle.read()
    for instance, register in names.items():
        pattern = re.compile(r"(\n\s*\S+\s+)%s(\s*\()" % re.escape(instance))
        text, count = pattern.subn(lambda match: match.group(1) + escaped(register) + match.group(2).lstrip(), text)
        if count != 1:
            raise SystemExit("eco_register_names: %s found %d times in %s" % (instance, count, arguments.netlist))
        print("eco_register_names: %s named %s" % (instance, register))
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
