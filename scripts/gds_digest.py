#!/usr/bin/env python3
"""Print a digest of each GDS file that leaves out the creation and access times of the library and its cells.

A GDS written twice from the same database differs only in those times, so two layouts are the same when these
digests are.
"""
import hashlib
import struct
import sys

TIMESTAMPED = (0x0102, 0x0502)  # BGNLIB and BGNSTR


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    summary = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: {path} ends inside a record header")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path} has a broken record at byte {position}")
        body = data[position:position + length]
        if record in TIMESTAMPED:
            body = body[:4] + bytes(length - 4)
        summary.update(body)
        position += length
        if record == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"gds_digest: {path} has no ENDLIB record")
    return summary.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds ...")
    for path in sys.argv[1:]:
        print(digest(path), path)
