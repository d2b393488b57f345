#!/usr/bin/env python3
"""Hold the RTL file lists of design.json and designs/qrd_partition.json to the modules under rtl/."""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP_JSON = ROOT / "design.json"
PARTITION_JSON = ROOT / "designs" / "qrd_partition.json"


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def read_units(folder):
    """{name: (path, kind, words)} for each module or package under rtl/, models aside."""
    units = {}
    for path in sorted(folder.glob("*.sv")):
        text = strip_comments(path.read_text())
        declared = re.findall(r"^\s*(module|package)\s+(\w+)", text, re.M)
        if len(declared) != 1:
            sys.exit(f"rtl_lists: {path.relative_to(ROOT)} declares {len(declared)} modules or packages, not one")
        kind, name = declared[0]
        if name != path.stem:
            sys.exit(f"rtl_lists: {path.relative_to(ROOT)} declares {name}, not {path.stem}")
        units[name] = (path, kind, set(re.findall(r"\b\w+\b", text)) - {name})
    return units


def ordered(units, root):
    """The files that root needs, each after the units that it names."""
    order, seen = [], set()

    def visit(name, trail):
        if name in trail:
            sys.exit(f"rtl_lists: {' -> '.join(trail + [name])} is a loop")
        if name in seen:
            return
        seen.add(name)
        path, kind, words = units[name]
        needed = sorted(word for word in words if word in units)
        for other in sorted(needed, key=lambda word: units[word][1] != "package"):
            visit(other, trail + [name])
        order.append(str(path.relative_to(ROOT)))

    visit(root, [])
    packages = [name for name in order if units[pathlib.Path(name).stem][1] == "package"]
    return packages + [name for name in order if name not in packages]


def late_packages(units, listed):
    """(package, file) pairs where a listed file names a package that is listed after it."""
    place = {pathlib.Path(name).stem: index for index, name in enumerate(listed)}
    late = []
    for index, name in enumerate(listed):
        stem = pathlib.Path(name).stem
        if stem not in units:
            continue
        for word in units[stem][2]:
            if word in units and units[word][1] == "package" and place.get(word, -1) > index:
                late.append((str(units[word][0].relative_to(ROOT)), name))
    return late


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true", help="rewrite the lists in place")
    parser.add_argument("--files", metavar="MODULE", help="print the files that one module needs, and stop")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    arguments = parser.parse_args()

    units = read_units(pathlib.Path(arguments.rtl))
    if arguments.files:
        if arguments.files not in units:
            sys.exit(f"rtl_lists: no module {arguments.files} under rtl/")
        print("\n".join(ordered(units, arguments.files)))
        return
    for top in ("charoite_qrd", "qrd_partition"):
        if top not in units:
            sys.exit(f"rtl_lists: rtl/{top}.sv is missing")
    top_files = ordered(units, "charoite_qrd")
    partition_files = ordered(units, "qrd_partition")
    stray = sorted(str(path.relative_to(ROOT)) for path, _, _ in units.values() if str(path.relative_to(ROOT)) not in top_files)

    top = json.loads(TOP_JSON.read_text())
    partition = json.loads(PARTITION_JSON.read_text())
    bench_files = [name for name in top["bench"]["files"] if not name.startswith("rtl/")]
    wanted = {
        "design.json files": (top, ["files"], top_files),
        "designs/qrd_partition.json files": (partition, ["files"], partition_files),
        "designs/qrd_partition.json bench files": (partition, ["bench", "files"],
                                                   [name for name in top_files if name not in partition_files] + bench_files),
    }

    if arguments.write:
        for table, keys, files in wanted.values():
            place = table
            for key in keys[:-1]:
                place = place[key]
            place[keys[-1]] = files
        TOP_JSON.write_text(json.dumps(top, indent=2) + "\n")
        PARTITION_JSON.write_text(json.dumps(partition, indent=2) + "\n")
        return

    faults = [f"{name} is under rtl/ but charoite_qrd does not reach it" for name in stray]
    for label, (table, keys, files) in wanted.items():
        listed = table
        for key in keys:
            listed = listed[key]
        missing = [name for name in files if name not in listed]
        extra = [name for name in listed if name not in files]
        if missing or extra:
            faults.append(f"{label} differ from rtl/: missing {missing}, extra {extra}")
        faults += [f"{label}: {name} comes after {user}, which imports it"
                   for name, user in late_packages(units, listed)]
    for fault in faults:
        print(f"rtl_lists: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
