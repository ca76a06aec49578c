#!/usr/bin/env python3
"""Hold a flow stage's report to its bars unless signoff/pending lists the miss."""

import argparse
import pathlib
import sys

BARS = {
    "setup_wns_ps": ("setup", lambda value: value >= 0.0),
    "hold_wns_ps": ("hold", lambda value: value >= 0.0),
    "router_violations": ("drc", lambda value: value == 0),
}


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            raise ValueError(f"{path}:{number}: not a number: {line!r}") from None
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--require", action="append", default=[],
                        help="a figure that the report must hold")
    args = parser.parse_args()

    try:
        figures = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"flow gate: {error}")
        return 1

    pending = read_pending(args.pending)
    failures = []
    misses = set()

    for name in args.require:
        if name not in figures:
            failures.append(f"{name} missing from {args.report}")

    # overflow per layer
    overflow = {name: value for name, value in figures.items() if name.startswith("overflow_")}
    if any(value > 0 for value in overflow.values()):
        key = f"flow_overflow_{args.stage}"
        misses.add(key)
        total = sum(overflow.values())
        if key not in pending:
            failures.append(f"global-route overflow {total:g} and no pending row {key}")

    for name, (what, passes) in BARS.items():
        if name not in figures:
            continue
        key = f"flow_{what}_{args.stage}"
        if not passes(figures[name]):
            misses.add(key)
            if key not in pending:
                failures.append(f"{name} {figures[name]:g} and no pending row {key}")

    # stale rows of this stage
    prefix_rows = {key for key in pending if key.startswith("flow_") and key.endswith(f"_{args.stage}")}
    for key in sorted(prefix_rows - misses):
        failures.append(f"pending row {key} lists nothing that fails: remove it")

    for name in sorted(figures):
        print(f"{name} {figures[name]:g}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("flow gate", args.stage, "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
