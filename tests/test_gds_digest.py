#!/usr/bin/env python3
"""Runs scripts/gds_digest.py on small GDS streams written here."""

import pathlib
import struct
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
DIGEST = ROOT / "scripts" / "gds_digest.py"


def record(kind, body=b""):
    return struct.pack(">HH", 4 + len(body), kind) + body


def stream(year, x):
    dates = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    box = struct.pack(">10i", 0, 0, x, 0, x, 10, 0, 10, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)),
        record(0x0102, dates),
        record(0x0206, b"LIB\0"),
        record(0x0305, bytes(16)),
        record(0x0502, dates),
        record(0x0606, b"TOP\0"),
        record(0x0800),
        record(0x0D02, struct.pack(">H", 1)),
        record(0x0E02, struct.pack(">H", 0)),
        record(0x1003, box),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def run(*streams):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for number, data in enumerate(streams):
            path = pathlib.Path(folder) / f"layout{number}.gds"
            path.write_bytes(data)
            paths.append(str(path))
        result = subprocess.run([sys.executable, str(DIGEST), *paths], capture_output=True, text=True)
        return result.returncode, [line.split()[0] for line in result.stdout.splitlines()], result.stderr


def test_dates_do_not_count():
    code, digests, error = run(stream(2026, 20), stream(2027, 20))
    assert code == 0 and digests[0] == digests[1], (code, digests, error)


def test_geometry_counts():
    code, digests, error = run(stream(2026, 20), stream(2026, 21))
    assert code == 0 and digests[0] != digests[1], (code, digests, error)


def test_truncated_stream_fails():
    code, digests, error = run(stream(2026, 20)[:-3])
    assert code == 2 and "truncated" in error, (code, error)


def test_stream_without_headers_fails():
    code, digests, error = run(record(0x0002, struct.pack(">H", 600)) + record(0x0400))
    assert code == 2 and "no library" in error, (code, error)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
