#!/usr/bin/env python3
"""sha256 of GDS files with the dates of the library and its cells zeroed, in sha256sum's format."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# BGNLIB and BGNSTR carry two dates of six 16-bit fields each; every other
# record is hashed as it stands.
DATED_RECORDS = {0x0102, 0x0502}
DATES_LENGTH = 24


class StreamError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                raise StreamError(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise StreamError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise StreamError(f"{path}: truncated record")
            if kind in DATED_RECORDS:
                if len(body) != DATES_LENGTH:
                    raise StreamError(f"{path}: dated record of {len(body)} bytes")
                body = bytes(DATES_LENGTH)
                dated += 1
            sha.update(head)
            sha.update(body)
            if kind == 0x0400:
                break
    if dated == 0:
        raise StreamError(f"{path}: no library or cell header")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()
    try:
        for path in args.files:
            print(f"{digest(path)}  {path}")
    except (OSError, StreamError) as error:
        print(f"gds_digest: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
