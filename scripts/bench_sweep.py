#!/usr/bin/env python3
"""Runs one bench run over a range of clk periods on several bench binaries, side by side."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FAILED_LINE = re.compile(r"ERROR|BENCH FAIL|%Error|Assertion failed")


def classify(status, log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if FAILED_LINE.search(line)]
    if status == 0 and lines and lines[-1] == "BENCH PASS" and not errors:
        return "pass", []
    if not errors:
        errors = [f"exit status {status} with no bench verdict"]
    return "FAIL", errors


def run_point(binary, plusargs, period_ps, log_path, timeout):
    command = [binary, *plusargs, f"+period_ns={period_ps / 1000:.3f}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        log_path.write_bytes(output if isinstance(output, bytes) else output.encode())
        return "FAIL", [f"time-out after {timeout} s"]
    log_path.write_text(result.stdout)
    return classify(result.returncode, result.stdout)


# A run fails as expected only if it ends with the bench's verdict and shows the pattern,
# so that a crash or a time-out is never taken for a catch.
def failed_as_expected(errors, pattern):
    return (any(line.startswith("BENCH FAIL") for line in errors) and
            any(re.search(pattern, line) for line in errors))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--column", action="append", required=True, metavar="NAME=BINARY:EXPECT",
                        help="EXPECT is pass, or a pattern that a failing run's log must show")
    parser.add_argument("--plusargs", default="+test=directed +seed=1")
    parser.add_argument("--periods", default="600:760:5", metavar="FIRST:LAST:STEP", help="in ps")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = []
    for text in args.column:
        name, rest = text.split("=", 1)
        binary, expect = rest.split(":", 1)
        columns.append((name, str(Path(binary).resolve()), expect))
    first, last, step = (int(value) for value in args.periods.split(":"))
    periods = list(range(first, last + 1, step))
    plusargs = args.plusargs.split()

    out = Path(args.out)
    for name, _, _ in columns:
        (out / name).mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(period, name): pool.submit(run_point, binary, plusargs, period,
                                                out / name / f"{period}ps.log", args.timeout)
                   for period in periods for name, binary, _ in columns}
        results = {key: future.result() for key, future in futures.items()}

    # table
    width = max(len(name) for name, _, _ in columns) + 2
    print("period (ps)" + "".join(f"{name:>{width}}" for name, _, _ in columns))
    for period in periods:
        print(f"{period:>11}" + "".join(f"{results[period, name][0]:>{width}}" for name, _, _ in columns))

    # reasons, and the points that went the wrong way
    wrong = []
    for name, _, expect in columns:
        for period in periods:
            verdict, errors = results[period, name]
            if verdict == "FAIL":
                shown = [line for line in errors if expect != "pass" and re.search(expect, line)]
                print(f"{name} {period} ps: {(shown or errors)[0]}")
            if expect == "pass" and verdict != "pass":
                wrong.append(f"{name} {period} ps failed")
            elif expect != "pass" and not (verdict == "FAIL" and failed_as_expected(errors, expect)):
                wrong.append(f"{name} {period} ps did not fail with '{expect}'")
    for line in wrong:
        print(f"wrong: {line}")
    clean = sum(1 for name, _, expect in columns if expect == "pass") * len(periods)
    print(f"{len(periods)} periods, {len(columns)} columns, {len(wrong)} points wrong "
          f"({clean} clean points must pass, every other point must fail)")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
