#!/usr/bin/env python3
"""SHA-256 of GDS files with the write times of the library and its cells set
to zero, so that two writes of the same layout give the same digest."""

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR hold twelve 2-byte fields of modification and access time
TIMED_RECORDS = (0x0102, 0x0502)


def digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    timed = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in TIMED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: time record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            timed += 1
        offset += length
        if kind == 0x0400:
            break
    return hashlib.sha256(bytes(data)).hexdigest(), timed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.gds:
        try:
            value, timed = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {path}  ({timed} time records zeroed)")
    return status


if __name__ == "__main__":
    sys.exit(main())
