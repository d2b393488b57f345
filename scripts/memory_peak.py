#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time


def children_of():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def resident_bytes(pid):
    try:
        with open(f"/proc/{pid}/statm") as handle:
            return int(handle.read().split()[1]) * os.sysconf("SC_PAGE_SIZE")
    except OSError:
        return 0


# resident memory of a process and every process below it
def tree_bytes(root):
    parents = children_of()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident_bytes(pid)
        stack.extend(parents.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_bytes(process.pid))
        time.sleep(args.interval)
    elapsed = time.time() - start

    with open(args.output, "w") as handle:
        handle.write(f"command\t{' '.join(command)}\n")
        handle.write(f"peak_resident_gib\t{peak / 2**30:.1f}\n")
        handle.write(f"elapsed_min\t{elapsed / 60:.1f}\n")
        handle.write(f"exit_status\t{process.returncode}\n")
    print(f"memory peak: {peak / 2**30:.1f} GiB over {elapsed / 60:.1f} min, exit {process.returncode} ({args.output})")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
