#!/usr/bin/env python3
"""Runs scripts/signoff_notes.py on small sign-off reports written here."""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "signoff_notes.py"

REPORT = """\
make: entering the release run
signoff 1.6d: alpha (block, asap7); logs in build/signoff/alpha
PASS  size         2 of 2 items passed, 56 s
        note: the design has 100 of 200 cells planned
PASS  drc          3 of 3 items passed, 900 s
        note: the deck ran on 68 of the die's 338 windows; --seed draws others
        note: 50000 markers lie in 12 rules that stock blocks break too, and are not judged
SIGNOFF PASS alpha: 2 passed
signoff 1.6d: beta (block, asap7); logs in build/signoff/beta
FAIL  bench        15 of 16 items passed
        note: a run was repeated
SIGNOFF FAIL beta: 1 failed
"""


def run(text, *arguments):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "report.log"
        path.write_text(text)
        return subprocess.run([sys.executable, str(SCRIPT), str(path), *arguments],
                              capture_output=True, text=True)


def expect(result, status, what):
    if result.returncode != status:
        raise SystemExit(f"{what}: exit {result.returncode}, expected {status}\n{result.stdout}{result.stderr}")


def main():
    result = run(REPORT)
    expect(result, 0, "a report of two configurations")
    rows = [line.split("\t") for line in result.stdout.splitlines()]
    wanted = [
        ["alpha", "size", "the design has 100 of 200 cells planned"],
        ["alpha", "drc", "the deck ran on 68 of the die's 338 windows; --seed draws others"],
        ["alpha", "drc", "50000 markers lie in 12 rules that stock blocks break too, and are not judged"],
        ["beta", "bench", "a run was repeated"],
    ]
    if rows != wanted:
        raise SystemExit(f"notes read as {rows}")

    result = run(REPORT, "--rst")
    expect(result, 0, "the tables")
    if "``alpha`` (SIGNOFF PASS)" not in result.stdout or "``beta`` (SIGNOFF FAIL)" not in result.stdout:
        raise SystemExit(f"tables lack their titles:\n{result.stdout}")

    expect(run(REPORT.replace("SIGNOFF FAIL beta: 1 failed\n", "")), 2, "a report cut before its last verdict")
    expect(run(REPORT.replace("SIGNOFF PASS alpha", "SIGNOFF PASS gamma")), 2, "a verdict of another configuration")
    expect(run("PASS  size  2 of 2 items passed\n"), 2, "a report with no verdict")
    print("signoff notes tests pass")


if __name__ == "__main__":
    main()
