#!/usr/bin/env python3
"""gds_compare.py  compare two GDS streams but for their dates

Usage: scripts/gds_compare.py A.gds B.gds

The stream writers put the time of writing into the header of the library
(BGNLIB) and of each structure (BGNSTR), so two builds of one layout give
different bytes. The script reads both streams record by record, blanks
those dates, and compares the SHA-1 of the rest. It prints one line for
each file and ends with 'same' (exit 0) or 'DIFFERENT' (exit 1). A file
that ends inside a record, or holds no ENDLIB, fails (exit 2).
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    sha, dates, at = hashlib.sha1(), 0, 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: broken record at byte {at}")
        record = bytearray(data[at:at + length])
        if kind in (BGNLIB, BGNSTR):
            record[4:28] = bytes(24)
            dates += 1
        sha.update(record)
        at += length
        if kind == ENDLIB:
            return sha.hexdigest(), dates
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        results = [digest(path) for path in sys.argv[1:]]
    except (OSError, ValueError) as error:
        print(f"gds_compare: {error}", file=sys.stderr)
        return 2
    for path, (sha, dates) in zip(sys.argv[1:], results):
        print(f"{sha[:12]}  {dates} headers with dates blanked  {path}")
    same = results[0][0] == results[1][0]
    print("same" if same else "DIFFERENT")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
