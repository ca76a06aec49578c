#!/usr/bin/env python3
"""Hold a flow stage's report to its bars unless tb/pending lists the miss."""

import argparse
import pathlib
import re
import sys

# figure name -> (what, test); setup and hold cover every mode and corner of the stage
BARS = [
    (re.compile(r"setup_wns(_\w+)?_ps"), "setup", lambda value: value >= 0.0),
    (re.compile(r"hold_wns(_\w+)?_ps"), "hold", lambda value: value >= 0.0),
    (re.compile(r"(router_violations|shorts|opens|unrouted_nets|wiring_faults)"), "drc", lambda value: value == 0),
]


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        try:
            values = [float(field) for field in fields[1:]]
        except ValueError:
            # notes such as the ports that got a buffer are printed, never held
            if any(pattern.fullmatch(fields[0]) for pattern, _, _ in BARS) or fields[0].startswith("overflow_"):
                raise ValueError(f"{path}:{number}: not a number: {line!r}") from None
            values = fields[1:]
        # a figure with several values (least, mean, most) is printed, not held
        figures[fields[0]] = values[0] if len(values) == 1 else values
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
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    parser.add_argument("--require", action="append", default=[],
                        help="a figure that the report must hold")
    parser.add_argument("--skip", action="append", default=[], choices=["setup", "hold", "drc"],
                        help="a bar that this stage is not held to yet")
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
    overflow = {name: value for name, value in figures.items()
                if name.startswith("overflow_") and not isinstance(value, list)}
    if any(value > 0 for value in overflow.values()):
        key = f"flow_overflow_{args.stage}"
        misses.add(key)
        total = sum(overflow.values())
        if key not in pending:
            failures.append(f"global-route overflow {total:g} and no pending row {key}")

    for name, value in figures.items():
        if isinstance(value, list):
            continue
        for pattern, what, passes in BARS:
            if not pattern.fullmatch(name) or what in args.skip:
                continue
            key = f"flow_{what}_{args.stage}"
            if not passes(value):
                misses.add(key)
                if key not in pending:
                    failures.append(f"{name} {value:g} and no pending row {key}")

    # stale rows of this stage; the grade's stage names end like release 1.0's
    # (fast_place and place), so the whole key is matched
    own_key = re.compile(rf"flow_(setup|hold|drc|overflow)_{re.escape(args.stage)}")
    prefix_rows = {key for key in pending if own_key.fullmatch(key)}
    for key in sorted(prefix_rows - misses):
        failures.append(f"pending row {key} lists nothing that fails: remove it")

    for name in sorted(figures):
        values = figures[name] if isinstance(figures[name], list) else [figures[name]]
        print(name, " ".join(value if isinstance(value, str) else f"{value:g}" for value in values))
    for failure in failures:
        print(f"FAIL {failure}")
    print("flow gate", args.stage, "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
