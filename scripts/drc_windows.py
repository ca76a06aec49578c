#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws covered, and the markers found, over several runs."""

import argparse
import collections
import json
import math
import re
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


def read_macro_lef(path):
    """Outline and the side that holds the signal pins, in the macro's own frame."""
    size = None
    signal = []
    pin = use = layer = None
    boxes = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, boxes = words[1], "SIGNAL", []
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                boxes.append(tuple(map(float, words[1:5])))
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                if use not in ("POWER", "GROUND"):
                    signal += boxes
                pin = None
    if size is None or not signal:
        raise ValueError(f"{path}: no SIZE or no signal pin")
    x = statistics.mean((box[0] + box[2]) / 2 for box in signal)
    y = statistics.mean((box[1] + box[3]) / 2 for box in signal)
    distances = {"W": x, "E": size[0] - x, "S": y, "N": size[1] - y}
    return size, min(distances, key=distances.get)


# Pin side after placement, for the orientations that keep the outline upright
PLACED_SIDE = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
}


def read_def_grid(path, lef_dir):
    """Die, core's west edge, placed macros and the M5 supply stripes of a DEF, in um."""
    units = die = None
    row_x = []
    lefs = {}
    macros = []
    stripes = []
    section = net = None
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                row_x.append(int(line.split()[3]))
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                name, master, x, y, orientation = match.groups()
                if master not in lefs:
                    lef = lef_dir / f"{master}.lef"
                    lefs[master] = read_macro_lef(lef) if lef.exists() else None
                if lefs[master] is None:
                    continue
                if orientation not in PLACED_SIDE:
                    raise ValueError(f"{path}: macro {name} has orientation {orientation}")
                (width, height), side = lefs[master]
                macros.append({"name": name, "master": master, "side": PLACED_SIDE[orientation][side],
                               "box": (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))})
            elif section == "SPECIALNETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"(?:ROUTED|NEW) M5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.append((net, int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS":
                break
    if units is None or die is None or not row_x:
        raise ValueError(f"{path}: no UNITS, DIEAREA or ROW")
    if not macros:
        raise ValueError(f"{path}: no placed macro with a LEF in {lef_dir}")
    scale = 1.0 / units
    for macro in macros:
        macro["box"] = tuple(value * scale for value in macro["box"])
    stripes = [(net, width * scale, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
               for net, width, x0, y0, x1, y1 in stripes]
    return [value * scale for value in die], min(row_x) * scale, macros, stripes


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def squares(box, pitch, columns, grid_rows):
    """Grid windows that a box reaches into."""
    first = (max(int(box[0] // pitch[0]), 0), max(int(box[1] // pitch[1]), 0))
    last = (min(math.ceil(box[2] / pitch[0]) - 1, columns - 1), min(math.ceil(box[3] / pitch[1]) - 1, grid_rows - 1))
    return [(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)]


def strap_targets(def_path, lef_dir, pitch, columns, grid_rows, offset, strap_pitch, channel, gap):
    """Windows where a core M5 strap crosses a macro's pin channel or comes within
    GAP of a macro's outline. Core straps are told from the macros' own M5 by
    their place on the core grid, OFFSET from the core's west edge."""
    die, core_x0, macros, stripes = read_def_grid(def_path, lef_dir)
    half = strap_pitch / 2
    straps = []
    for net, width, x0, y0, x1, y1 in stripes:
        if x0 != x1:
            continue
        steps = (x0 - core_x0 - offset) / half
        if abs(steps - round(steps)) * half < 0.0015:
            straps.append((net, x0, (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))))
    if not straps:
        raise ValueError(f"{def_path}: no M5 strap at {offset:g} um from the core's west edge "
                         f"({core_x0:g} um) on a {half:g} um step")

    targets = collections.defaultdict(list)
    for macro in macros:
        left, bottom, right, top = macro["box"]
        strip = {"W": (left - channel, bottom, left, top), "E": (right, bottom, right + channel, top),
                 "S": (left, bottom - channel, right, bottom), "N": (left, top, right, top + channel)}[macro["side"]]
        near = (left - gap, bottom - gap, right + gap, top + gap)
        for net, x, box in straps:
            for place, area in (("pin channel", strip), ("edge", near)):
                part = overlap(box, area)
                if part is None:
                    continue
                for cell in squares(part, pitch, columns, grid_rows):
                    targets[cell].append((macro["name"], place, net, x))
    return die, dict(targets), len(straps)


def read_def_layout(path):
    """Units, die, placed cells and each signal net's wiring of a DEF. A cell maps to
    its master and placement; a net to the set of its wiring statements, each the
    layer, the points (with '*' resolved) and the via or rectangle it ends on."""
    units = die = None
    cells = {}
    nets = {}
    section = net = None
    statements = None
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(word) for word in re.findall(r"-?\d+", line)][:4]
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                if line.split()[1] != section:
                    raise ValueError(f"{path}: {line.strip()} inside {section}")
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    cells[name] = (master, int(x), int(y), orientation)
                elif re.match(r"\s*- ", line):
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                statements = nets.setdefault(net, set())
            words = line.replace(";", " ").split()
            for start in [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "NEW")]:
                end = next((index for index in range(start + 1, len(words)) if words[index] in ("NEW", "+")),
                           len(words))
                statements.add(parse_wiring(words[start + 1:end], path, net))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not cells or not nets:
        raise ValueError(f"{path}: no COMPONENTS or no NETS")
    return units, die, cells, nets


def parse_wiring(words, path, net):
    """One wiring statement: layer, then points, a via or a rectangle."""
    if not words:
        raise ValueError(f"{path}: net {net} has an empty wiring statement")
    layer, rest = words[0], words[1:]
    points, ending = [], []
    index = 0
    while index < len(rest):
        word = rest[index]
        if word == "(":
            close = rest.index(")", index)
            group = rest[index + 1:close]
            if len(group) in (2, 3):
                last = points[-1] if points else None
                x = last[0] if group[0] == "*" else int(group[0])
                y = last[1] if group[1] == "*" else int(group[1])
                points.append((x, y))
            elif len(group) == 4 and ending == ["RECT"]:
                ending.append(tuple(int(value) for value in group))
            else:
                raise ValueError(f"{path}: net {net}: unparsed wiring ( {' '.join(group)} )")
            index = close + 1
        elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 1 if word == "TAPER" else 2
        elif re.fullmatch(r"-?\d+", word) and not points:
            index += 1
        else:
            ending.append(word)
            index += 1
    if not points:
        raise ValueError(f"{path}: net {net}: a wiring statement without a point")
    return layer, tuple(points), tuple(ending)


def eco_targets(start_def, eco_def, pitch, columns, grid_rows):
    """Windows that an ECO's changes reach: the wires and vias of every net whose
    wiring differs from the start's or is new, and every cell that is new or moved,
    resized or turned. Cells that the start has and the ECO not are counted."""
    start_units, start_die, start_cells, start_nets = read_def_layout(start_def)
    units, die, cells, nets = read_def_layout(eco_def)
    if (start_units, start_die) != (units, die):
        raise ValueError(f"{eco_def}: units or die differ from {start_def}")
    scale = 1.0 / units
    targets = collections.defaultdict(list)
    changed_nets = sorted(name for name, wiring in nets.items() if start_nets.get(name) != wiring and wiring)
    for name in changed_nets:
        for layer, points, ending in nets[name]:
            for first, second in zip(points, points[1:] or points):
                box = (min(first[0], second[0]) * scale, min(first[1], second[1]) * scale,
                       max(first[0], second[0]) * scale, max(first[1], second[1]) * scale)
                for cell in reached(box, pitch, columns, grid_rows):
                    if ("net", name) not in targets[cell]:
                        targets[cell].append(("net", name))
    changed_cells = sorted(name for name, place in cells.items() if start_cells.get(name) != place)
    for name in changed_cells:
        master, x, y, _ = cells[name]
        for cell in reached((x * scale, y * scale, x * scale, y * scale), pitch, columns, grid_rows):
            targets[cell].append(("cell", f"{name} ({master})"))
    removed = sorted(set(start_cells) - set(cells))
    return [value * scale for value in die], dict(targets), changed_nets, changed_cells, removed


def reached(box, pitch, columns, grid_rows):
    """Grid windows that a box touches, a box of no width included."""
    first = (min(max(int(box[0] // pitch[0]), 0), columns - 1), min(max(int(box[1] // pitch[1]), 0), grid_rows - 1))
    last = (min(max(int(box[2] // pitch[0]), 0), columns - 1), min(max(int(box[3] // pitch[1]), 0), grid_rows - 1))
    return [(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)]


def earlier_map(path, columns, grid_rows):
    """Squares marked covered in the map of an earlier output of this script,
    also where that output stands indented in a record."""
    lines = Path(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip().startswith("map, north at the top")]
    if len(starts) != 1:
        raise ValueError(f"{path}: {len(starts)} maps, expected one")
    grid = [line.strip() for line in lines[starts[0] + 1:starts[0] + 1 + grid_rows]]
    if len(grid) != grid_rows or any(len(line) != columns or set(line) - set("#.*o") for line in grid):
        raise ValueError(f"{path}: the map is not a {columns} x {grid_rows} grid of # . * o")
    covered = set()
    for index, line in enumerate(grid):
        for column, mark in enumerate(line):
            if mark in "#*":
                covered.add((column, grid_rows - 1 - index))
    return covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", metavar="NAME=SIGNOFF_OUT", help="a run's name and its --out folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--windows", type=int, required=True, help="windows on the die, as sign-off counts them")
    parser.add_argument("--window", type=float, default=10.0, help="largest window edge, um")
    parser.add_argument("--targets-from-def", type=Path, metavar="DEF",
                        help="list the windows where the core's M5 straps meet a macro's pin channel or edge")
    parser.add_argument("--lef-dir", type=Path, help="folder of the macros' LEFs, one per master")
    parser.add_argument("--strap-offset", type=float, default=1.35, help="core M5 strap offset, um")
    parser.add_argument("--strap-pitch", type=float, default=5.4, help="core M5 pitch of one net, um")
    parser.add_argument("--pin-channel", type=float, default=5.0, help="um")
    parser.add_argument("--edge-gap", type=float, default=2.0,
                        help="a strap closer than this to a macro's outline meets its edge, um")
    parser.add_argument("--targets-from-eco", nargs=2, type=Path, metavar=("START_DEF", "ECO_DEF"),
                        help="list the windows that an ECO's rerouted nets and new or changed cells reach")
    parser.add_argument("--earlier", action="append", default=[], metavar="NAME=OUTPUT",
                        help="count the windows that an earlier output's map shows covered, as NAME")
    args = parser.parse_args()
    if not args.runs and not args.targets_from_def and not args.targets_from_eco:
        parser.error("give runs, --targets-from-def, --targets-from-eco or runs with one of them")
    if args.targets_from_def and args.targets_from_eco:
        parser.error("give --targets-from-def or --targets-from-eco, not both")
    if args.earlier and not args.runs:
        parser.error("--earlier needs runs")
    if args.targets_from_def and not args.lef_dir:
        parser.error("--targets-from-def needs --lef-dir")

    # Windows are a grid of squares of at most WINDOW um over the die.
    columns = math.ceil(args.die[0] / args.window)
    grid_rows = math.ceil(args.die[1] / args.window)
    pitch = (args.die[0] / columns, args.die[1] / grid_rows)
    if columns * grid_rows != args.windows:
        print(f"drc windows: a {columns} x {grid_rows} grid is not the {args.windows} windows given", file=sys.stderr)
        sys.exit(2)

    targets = {}
    if args.targets_from_def:
        try:
            die, targets, strap_count = strap_targets(args.targets_from_def, args.lef_dir, pitch, columns, grid_rows,
                                                      args.strap_offset, args.strap_pitch, args.pin_channel,
                                                      args.edge_gap)
        except (OSError, ValueError) as error:
            print(f"drc windows: {error}", file=sys.stderr)
            sys.exit(2)
        if any(abs(given - read) > 0.001 for given, read in zip((0, 0, *args.die), die)):
            print(f"drc windows: the DEF's die {die} is not the {args.die[0]:g} x {args.die[1]:g} um given",
                  file=sys.stderr)
            sys.exit(2)
        if not targets:
            print(f"drc windows: none of the {strap_count} core M5 straps meets a macro", file=sys.stderr)
            sys.exit(2)

    eco = None
    if args.targets_from_eco:
        try:
            die, targets, *eco = eco_targets(*args.targets_from_eco, pitch, columns, grid_rows)
        except (OSError, ValueError) as error:
            print(f"drc windows: {error}", file=sys.stderr)
            sys.exit(2)
        if any(abs(given - read) > 0.001 for given, read in zip((0, 0, *args.die), die)):
            print(f"drc windows: the DEF's die {die} is not the {args.die[0]:g} x {args.die[1]:g} um given",
                  file=sys.stderr)
            sys.exit(2)
        if not targets:
            print("drc windows: the ECO's DEF has no net or cell that differs from the start's", file=sys.stderr)
            sys.exit(2)

    covered = collections.defaultdict(set)
    earlier = []
    for item in args.earlier:
        name, _, path = item.partition("=")
        try:
            cells = earlier_map(path, columns, grid_rows)
        except (OSError, ValueError) as error:
            print(f"drc windows: {error}", file=sys.stderr)
            sys.exit(2)
        for cell in cells:
            covered[cell].add(name)
        earlier.append((name, len(cells)))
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
    for name, count in earlier:
        print(f"{name:<10} {count:>8} {'':>8} {'':>15} {'':>14} {'':>5}  (earlier map)")
    for name, count, distinct, judged, stock, status in rows:
        print(f"{name:<10} {count:>8} {distinct:>8} {judged:>15} {stock:>14} {status:>5}")
    if targets:
        marks = {(True, False): "#", (False, False): ".", (True, True): "*", (False, True): "o"}
        print("map, north at the top: # covered, . not covered, * target covered, o target not covered")
    else:
        marks = {(True, False): "#", (False, False): "."}
        print("map, north at the top: # covered, . not covered")
    for row in reversed(range(grid_rows)):
        print("".join(marks[((column, row) in covered, (column, row) in targets)] for column in range(columns)))
    if args.runs:
        print(f"covered by at least one run: {len(covered)} of {args.windows} windows "
              f"({100 * len(covered) / args.windows:.0f}%)")

    if eco:
        changed_nets, changed_cells, removed = eco
        print(f"ECO: {len(changed_nets)} nets with new wiring, {len(changed_cells)} cells new or changed, "
              f"{len(removed)} removed")
        print(f"target windows: {len(targets)}, covered {sum(cell in covered for cell in targets)}")
        print(f"{'column':>6} {'row':>4} {'x (um)':>15} {'y (um)':>15}  {'drawn by':<12} holds")
        for column, row in sorted(targets):
            found = targets[column, row]
            net_names = [name for kind, name in found if kind == "net"]
            cell_names = [name for kind, name in found if kind == "cell"]
            parts = []
            if net_names:
                parts.append(f"{len(net_names)} nets ({', '.join(net_names[:3])}{', ...' if len(net_names) > 3 else ''})")
            if cell_names:
                parts.append(f"{len(cell_names)} cells ({', '.join(cell_names[:2])}{', ...' if len(cell_names) > 2 else ''})")
            print(f"{column:>6} {row:>4} {column * pitch[0]:>7.2f}-{(column + 1) * pitch[0]:<7.2f} "
                  f"{row * pitch[1]:>7.2f}-{(row + 1) * pitch[1]:<7.2f}  "
                  f"{','.join(sorted(covered.get((column, row), ()))) or '-':<12} {'; '.join(parts)}")
    elif targets:
        print(f"target windows: {len(targets)}, covered {sum(cell in covered for cell in targets)}")
        print(f"{'column':>6} {'row':>4} {'x (um)':>15} {'y (um)':>15}  {'drawn by':<12} meets")
        for column, row in sorted(targets):
            found = sorted({(macro, place) for macro, place, _, _ in targets[column, row]})
            straps = sorted({f"{net} {x:.2f}" for _, _, net, x in targets[column, row]})
            print(f"{column:>6} {row:>4} {column * pitch[0]:>7.2f}-{(column + 1) * pitch[0]:<7.2f} "
                  f"{row * pitch[1]:>7.2f}-{(row + 1) * pitch[1]:<7.2f}  "
                  f"{','.join(sorted(covered.get((column, row), ()))) or '-':<12} "
                  f"{'; '.join(f'{macro} {place}' for macro, place in found)} (straps {', '.join(straps)})")


if __name__ == "__main__":
    main()
