#!/usr/bin/env python3
"""SHA-256 of a GDS file's content, with the library and cell dates left out.

The stream format stamps BGNLIB and BGNSTR records with the time of writing,
so two streams of one layout differ in those bytes only. This digest reads
every record and hashes it with those dates set to zero.
"""

import hashlib
import struct
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position, records = 0, 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py GDS...")
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}")
            status = 1
            continue
        print(f"{value}  {path}  {records} records")
    return status


if __name__ == "__main__":
    sys.exit(main())
