#!/usr/bin/env python3
"""Compares two GDS files record by record, the dates of library and structure records left out."""

import argparse
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut short at byte %d" % (path, position))
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        body = data[position + 4:position + length]
        # both dates (modified, accessed) are the whole body of these records
        yield kind, (b"" if kind in (BGNLIB, BGNSTR) else body)
        position += length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("built")
    args = parser.parse_args()
    count = 0
    try:
        for count, (left, right) in enumerate(zip(records(args.reference), records(args.built)), 1):
            if left != right:
                print("FAIL gds: record %d differs (type 0x%04x against 0x%04x)" % (count, left[0], right[0]))
                return 1
        tail = sum(1 for _ in records(args.reference)) - sum(1 for _ in records(args.built))
    except (OSError, ValueError) as error:
        print("FAIL gds: %s" % error)
        return 1
    if tail:
        print("FAIL gds: the files hold %d and %d records" % (count + max(tail, 0), count + max(-tail, 0)))
        return 1
    print("PASS gds: %d records equal, dates of library and structure records left out" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
