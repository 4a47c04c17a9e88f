#!/usr/bin/env python3
"""MD5 of a GDS stream with the dates of its library and structure records
left out, so that two runs of one layout compare equal."""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: stream ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4]
        md5.update(record)
        offset += length
        if kind == 0x0400:
            break
    return md5.hexdigest()


for name in sys.argv[1:]:
    print(digest(name), name)
