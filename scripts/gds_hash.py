#!/usr/bin/env python3
# ==============================================================================
# gds_hash.py
# SHA-256 of a GDS stream with its dates cleared
# ==============================================================================

import argparse
import hashlib
import sys

# Records whose twelve 16-bit words are the modification and access dates
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


def cleared_hash(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_hash: {path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_hash: {path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            if length != 28:
                sys.exit(f"gds_hash: {path}: {DATED_RECORDS[kind]} of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        position += length
        if kind == ENDLIB:
            break
    else:
        sys.exit(f"gds_hash: {path}: no ENDLIB record")
    if dated == 0:
        sys.exit(f"gds_hash: {path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        print(f"{cleared_hash(path)}  {path}")


if __name__ == "__main__":
    main()
