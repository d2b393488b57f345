#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes, so make reruns a stage on content."""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="a setting that counts as an input")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for text in arguments.text:
        digest.update(f"text {text}\n".encode())
    for name in sorted(set(arguments.inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        digest.update(f"file {name} {hashlib.sha256(path.read_bytes()).hexdigest()}\n".encode())
    line = digest.hexdigest() + "\n"

    stamp = pathlib.Path(arguments.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
