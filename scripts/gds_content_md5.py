#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_content_md5.py: md5 of a GDS file without its dates
# ------------------------------------------------------------------
"""Print the md5 of each GDS file with the dates of its library and
structure headers set to zero, then the plain md5.

The stream writer stores the time of writing in every BGNLIB and BGNSTR
record, so two builds of the same layout differ in those bytes alone.
"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def content_md5(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    plain = hashlib.md5(data).hexdigest()

    position = 0
    dated = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = kind >> 8
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if record == ENDLIB:
            break
    if dated == 0:
        raise ValueError(f"{path}: no library header")
    return hashlib.md5(data).hexdigest(), plain, dated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()

    status = 0
    for path in arguments.gds:
        try:
            content, plain, dated = content_md5(path)
        except (OSError, ValueError) as error:
            print(f"gds_content_md5: {error}", file=sys.stderr)
            status = 2
            continue
        print(f"{content}  {plain}  {dated:6d} dates  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
