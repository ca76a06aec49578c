#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws covered, and the markers found, over several runs."""

import argparse
import collections
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db


def window_centres(drc_dir):
    """Median of the small shapes in each cut window. A cut keeps every shape that
    touches the window whole, and a tap beside it, so its outline says nothing."""
    centres = []
    for path in sorted(drc_dir.glob("window*.gds"), key=lambda item: int(item.stem[6:])):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                if box.width() < 2 and box.height() < 2:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if not xs:
            raise ValueError(f"{path}: no shapes")
        centres.append((statistics.median(xs), statistics.median(ys)))
    if not centres:
        raise ValueError(f"{drc_dir}: no window*.gds")
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=SIGNOFF_OUT", help="a run's name and its --out folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--windows", type=int, required=True, help="windows on the die, as sign-off counts them")
    parser.add_argument("--window", type=float, default=10.0, help="largest window edge, um")
    args = parser.parse_args()

    # Windows are a grid of squares of at most WINDOW um over the die.
    columns = math.ceil(args.die[0] / args.window)
    grid_rows = math.ceil(args.die[1] / args.window)
    pitch = (args.die[0] / columns, args.die[1] / grid_rows)
    if columns * grid_rows != args.windows:
        print(f"drc windows: a {columns} x {grid_rows} grid is not the {args.windows} windows given", file=sys.stderr)
        sys.exit(2)
    covered = collections.defaultdict(set)
    rows = []
    for item in args.runs:
        name, _, folder = item.partition("=")
        folder = Path(folder)
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"].get("drc")
        if check is None or check["status"] not in ("pass", "fail"):
            print(f"drc windows: {folder} has no finished drc check", file=sys.stderr)
            sys.exit(2)
        centres = window_centres(folder / "drc")
        drawn = {(min(int(x // pitch[0]), columns - 1), min(int(y // pitch[1]), grid_rows - 1)) for x, y in centres}
        if len(drawn) != len(centres):
            print(f"drc windows: {folder}: {len(centres)} windows fall on {len(drawn)} squares", file=sys.stderr)
            sys.exit(2)
        for cell in drawn:
            covered[cell].add(name)
        figures = check["figures"]
        rows.append((name, len(centres), len(drawn - set(cell for cell, names in covered.items() if names != {name})),
                     figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], check["status"]))

    print(f"die {args.die[0]:g} x {args.die[1]:g} um, windows of {pitch[0]:.2f} x {pitch[1]:.2f} um, "
          f"grid {columns} x {grid_rows}")
    print(f"{'run':<10} {'windows':>8} {'new':>8} {'judged markers':>15} {'stock markers':>14} {'drc':>5}")
    for name, count, distinct, judged, stock, status in rows:
        print(f"{name:<10} {count:>8} {distinct:>8} {judged:>15} {stock:>14} {status:>5}")
    print("map, north at the top: # covered, . not covered")
    for row in reversed(range(grid_rows)):
        print("".join("#" if (column, row) in covered else "." for column in range(columns)))
    print(f"covered by at least one run: {len(covered)} of {args.windows} windows "
          f"({100 * len(covered) / args.windows:.0f}%)")


if __name__ == "__main__":
    main()
