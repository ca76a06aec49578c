#!/usr/bin/env python3
"""Count instances by threshold flavour and hold the SLVT share to its cap."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_cells import MACROS, ParseError, read_instances

CAP_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(?P<suffix>R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="Verilog netlist or DEF, plain or .gz")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--cap", type=float, default=CAP_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        instances = read_instances(args.design, args.top)
    except (ParseError, OSError) as error:
        print(f"slvt_share: {args.design}: {error}", file=sys.stderr)
        sys.exit(2)

    counts = Counter()
    unknown = Counter()
    for _, cell in instances:
        if cell in MACROS or PHYSICAL.match(cell):
            continue
        match = FLAVOUR.search(cell)
        if match:
            counts[NAMES[match.group("suffix")]] += 1
        else:
            unknown[cell] += 1
    if unknown:
        print(f"slvt_share: {args.design}: cells of no known flavour: "
              + ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items())), file=sys.stderr)
        sys.exit(2)

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: {args.design}: no logic instances", file=sys.stderr)
        sys.exit(2)

    share = 100.0 * counts["SLVT"] / total
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name.lower()}_instances {counts[name]}")
    print(f"logic_instances {total}")
    print(f"slvt_share_pct {share:.2f}")
    if share > args.cap:
        print(f"slvt_share: {args.design}: SLVT share {share:.2f}% is above the cap of {args.cap:.1f}%",
              file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
