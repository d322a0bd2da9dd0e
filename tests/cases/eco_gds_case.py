#!/usr/bin/env python3
"""Writes two small GDS streams for the digest's cases: whole.gds, and cut.gds without its ENDLIB."""

import struct
import sys


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def stream(date_word):
    dates = struct.pack(">12H", *([date_word] * 12))
    name = b"CASE"
    return (record(0x00, 0x02, struct.pack(">H", 600)) + record(0x01, 0x02, dates) + record(0x02, 0x06, name)
            + record(0x03, 0x05, bytes(16)) + record(0x05, 0x02, dates) + record(0x06, 0x06, name)
            + record(0x07, 0x00))


folder = sys.argv[1]
with open(f"{folder}/whole.gds", "wb") as out:
    out.write(stream(2026) + record(0x04, 0x00))
with open(f"{folder}/whole_later.gds", "wb") as out:
    out.write(stream(2027) + record(0x04, 0x00))
with open(f"{folder}/cut.gds", "wb") as out:
    out.write(stream(2026))
