#!/usr/bin/env python3
# Small GDS streams for the digest cases

import struct
import sys


def record(kind, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def stream(stamp, x, complete=True):
    dates = struct.pack(">12h", 2026, 12, 25, stamp, 0, 0, 2026, 12, 25, stamp, 0, 0)
    parts = [record(0x00, 0x02, struct.pack(">h", 600)),
             record(0x01, 0x02, dates),
             record(0x02, 0x06, b"CASE"),
             record(0x03, 0x05, bytes(16)),
             record(0x05, 0x02, dates),
             record(0x06, 0x06, b"TOP\0"),
             record(0x08, 0x00),
             record(0x0D, 0x02, struct.pack(">h", 1)),
             record(0x0E, 0x02, struct.pack(">h", 0)),
             record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, 100, 0, 100, 0, 0)),
             record(0x11, 0x00),
             record(0x07, 0x00)]
    if complete:
        parts.append(record(0x04, 0x00))
    return b"".join(parts)


folder = sys.argv[1]
cases = {"base": stream(8, 100), "later": stream(11, 100), "moved": stream(8, 104),
         "cut": stream(8, 100, complete=False)}
for name, data in cases.items():
    with open(f"{folder}/{name}.gds", "wb") as out:
        out.write(data)
