#!/usr/bin/env python3
"""Content stamp for make: writes a hash of files and settings to a .sha file,
and rewrites it only when the hash changes, so that targets depending on the
stamp are rebuilt on a change of content and not of dates."""

import argparse
import hashlib
import os
import sys


def digest(paths, texts):
    total = hashlib.sha256()
    for text in texts:
        total.update(b"text\0" + text.encode() + b"\0")
    for path in paths:
        total.update(b"file\0" + path.encode() + b"\0")
        try:
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    total.update(block)
        except OSError as error:
            sys.exit("stamp: cannot read %s: %s" % (path, error.strerror))
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="the .sha file to keep")
    parser.add_argument("files", nargs="*", help="files whose content counts")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting whose value counts, such as NAME=value")
    args = parser.parse_args()

    value = digest(args.files, args.text) + "\n"
    try:
        with open(args.stamp) as stream:
            if stream.read() == value:
                return
    except OSError:
        pass
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as stream:
        stream.write(value)


if __name__ == "__main__":
    main()
