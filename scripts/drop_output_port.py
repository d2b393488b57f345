#!/usr/bin/env python3
"""Copy a gate netlist with output ports of its top module turned into internal wires.

The equivalence check compares a reference without the scan outputs, so the
netlist copy must lose them too. Whatever drove a port is left in place.
"""

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {top} not found")
    end = text.find("endmodule", match.end())
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body = text[match.end():end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            sys.exit(f"no single output declaration of {port} in {top}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda found: found.group(1) + "wire" + found.group(2).replace("wire", "", 1)
                                   + port + ";", body)

    head = f"module {top}({', '.join(kept)});"
    return text[:match.start()] + head + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    Path(arguments.output).write_text(drop_ports(text, arguments.top, arguments.port))
    print(f"{arguments.output}: {arguments.top} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
