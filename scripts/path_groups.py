#!/usr/bin/env python3
"""Worst setup slack by path group of the timing budget, from a sign-off timing table (sta.tsv)."""

import argparse
import re
import sys
from pathlib import Path

WEST = re.compile(r"^(pk|pl)_")
REGISTER_PORT = re.compile(r"^reg_")
SCAN = re.compile(r"^scan_")
RESET = {"rst_n", "reg_rst_n"}
# Endpoints of the register port crossing, as the constraints name them
CROSSING_END = re.compile(r"^u_reg_port\.(cmd_|reg_rdata|u_req_sync\.|u_ack_sync\.|u_busy_sync\.)")

GROUPS = [
    "register to register",
    "macro output to register",
    "register to macro input",
    "west input",
    "west output",
    "register port input",
    "register port output",
    "crossing",
    "reset input",
    "scan port",
]


class TableError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(end, start, macros):
    start_instance = instance(start)
    end_instance = instance(end)
    if start in RESET:
        return "reset input"
    if CROSSING_END.match(end):
        return "crossing"
    if start_instance is None:
        if WEST.match(start):
            return "west input"
        if REGISTER_PORT.match(start):
            return "register port input"
        if SCAN.match(start):
            return "scan port"
        raise TableError(f"start port {start} belongs to no group")
    if end_instance is None:
        if WEST.match(end):
            return "west output"
        if REGISTER_PORT.match(end):
            return "register port output"
        if SCAN.match(end):
            return "scan port"
        raise TableError(f"end port {end} belongs to no group")
    if end_instance in macros:
        return "register to macro input"
    if start_instance in macros:
        return "macro output to register"
    return "register to register"


def read_table(path):
    macros = set()
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            macros.add(instance(fields[1]))
        elif fields[0] == "slack" and fields[1] == "max":
            if len(fields) != 7:
                raise TableError(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                raise TableError(f"{path}:{number}: slack is no number") from None
            rows.append((slack, fields[5], fields[6]))
    if not rows:
        raise TableError(f"{path}: no setup slack")
    if not macros:
        raise TableError(f"{path}: no macro pins")
    return macros, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="OUT/timing/MODE/CORNER/sta.tsv of a sign-off run")
    args = parser.parse_args()
    try:
        macros, rows = read_table(args.table)
        worst = {}
        counts = {}
        for slack, end, start in rows:
            group = classify(end, start, macros)
            counts[group] = counts.get(group, 0) + 1
            if group not in worst or slack < worst[group][0]:
                worst[group] = (slack, end, start)
    except (OSError, TableError) as error:
        print(f"path_groups: {error}", file=sys.stderr)
        return 2
    print(f"{'group':26s} {'ends':>6s} {'slack_ps':>9s}  worst path")
    for group in GROUPS:
        if group not in worst:
            continue
        slack, end, start = worst[group]
        print(f"{group:26s} {counts[group]:6d} {slack * 1000:9.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
