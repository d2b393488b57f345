#!/usr/bin/env python3
"""Design description of a patched copy of the project, with its paths taken
from the project's root, for the sign-off configuration of that release."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    design = json.loads((source / "design.json").read_text())

    def moved(path):
        moved_path = source / path
        if not moved_path.exists():
            raise SystemExit(f"release design: {moved_path} does not exist")
        return str(moved_path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    for macro in design["macros"]:
        if "model" in macro:
            macro["model"] = moved(macro["model"])
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    output = pathlib.Path(args.output)
    text = json.dumps(design, indent=2) + "\n"
    if not output.is_file() or output.read_text() != text:
        output.write_text(text)


if __name__ == "__main__":
    main()
