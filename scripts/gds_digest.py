#!/usr/bin/env python3
"""Digest of a GDS stream without its date stamps, to compare two builds.

    scripts/gds_digest.py A.gds [B.gds]

With two files it exits 1 unless both give the same digest.
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    state = hashlib.sha256()
    records = 0
    position = 0
    ended = False
    while position < len(data) and not ended:
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record of {length} bytes at byte {position}")
        body = bytearray(data[position + 4:position + length])
        # The library and each structure carry their write dates
        if kind in (BGNLIB, BGNSTR):
            body[0:24] = bytes(24)
        state.update(data[position:position + 4])
        state.update(body)
        records += 1
        ended = kind == ENDLIB
        position += length
    if not ended:
        raise ValueError(f"{path}: no end of library")
    return state.hexdigest(), records


def main(paths):
    if not 1 <= len(paths) <= 2:
        print("FAIL gds_digest: give one or two GDS files")
        return 1
    digests = []
    for path in paths:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL gds_digest: {error}")
            return 1
        print(f"gds_digest: {value} {records} records {path}")
        digests.append(value)
    if len(digests) == 2 and digests[0] != digests[1]:
        print("FAIL gds_digest: the two streams differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
