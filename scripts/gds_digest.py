#!/usr/bin/env python3
"""Digest of a GDS without its dates."""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_digest.py LAYOUT.gds")
    data = bytearray(open(sys.argv[1], "rb").read())

    # Clear the dates of the library and of every cell, which each write changes
    position = 0
    cleared = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"FAIL: {sys.argv[1]}: bad record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
            cleared += 1
        position += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"FAIL: {sys.argv[1]}: no end of library")
    print(f"gds_digest: {cleared} dated records cleared")
    print(f"{hashlib.sha256(data).hexdigest()}  {sys.argv[1]}")


main()
