#!/usr/bin/env python3
# GDS digest without dates

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the time of writing, so two streams of one
# database differ there and nowhere else.
DATED_RECORDS = (0x01, 0x05)
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha256()
    records = dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds digest: {path}: record header cut short at byte {position}")
        length, record, kind = struct.unpack(">HBB", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds digest: {path}: bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        if record in DATED_RECORDS:
            body = bytes(len(body))
            dated += 1
        sha.update(struct.pack(">HBB", length, record, kind) + body)
        records += 1
        position += length
        if record == ENDLIB:
            break
    else:
        sys.exit(f"gds digest: {path}: no ENDLIB record")
    return sha.hexdigest(), records, dated


parser = argparse.ArgumentParser(description="digest of a GDS stream with its dates left out")
parser.add_argument("gds", nargs="+")
parser.add_argument("--same", action="store_true", help="fail unless every stream has the same digest")
args = parser.parse_args()

digests = set()
for path in args.gds:
    value, records, dated = digest(path)
    digests.add(value)
    print(f"{value}  {path}  ({records} records, {dated} dates left out)")
if args.same:
    if len(digests) != 1:
        print(f"gds digest: FAIL, {len(digests)} different digests")
        sys.exit(1)
    print("gds digest: same content")
