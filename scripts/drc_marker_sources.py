#!/usr/bin/env python3
"""M4 spacing markers at the macros' west edges in a DRC run's window cuts, and the shapes that make them."""

import argparse
import collections
import hashlib
import json
import re
import statistics
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

RULES = ("M4.S.2", "M4.S.3")
M4 = (40, 0)
GRID_COLUMNS = 13
GRID_ROWS = 26

# DEF orientation as a KLayout transformation about the cell origin
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}


def fail(message):
    print(f"d17 markers: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(path):
    size = None
    pins = collections.defaultdict(list)
    obstructions = []
    owner = layer = None
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner = words[1]
            elif words[0] == "OBS":
                owner = "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "M4" and owner:
                box = db.DBox(*map(float, words[1:5]))
                (obstructions if owner == "OBS" else pins[owner]).append(box)
    if size is None or not pins:
        fail(f"{path}: no SIZE or no M4 pins")
    return {"size": size, "pins": dict(pins), "obs": obstructions}


def read_def(path, masters):
    """Placed macros, and the net on each macro pin."""
    units = None
    macros = {}
    nets = {}
    section = None
    net = None
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in masters:
                    name, master, x, y, orientation = match.groups()
                    macros[name] = (master, int(x) / units, int(y) / units, orientation)
            elif section == "NETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if instance in macros:
                        nets[(instance, pin)] = net
    if units is None or not macros:
        fail(f"{path}: no UNITS or no placed macro of {sorted(masters)}")
    return macros, nets


def placement(lef, x, y, orientation):
    if orientation not in ORIENTATIONS:
        fail(f"macro orientation {orientation} is not handled")
    turn = db.DCplxTrans(db.DTrans(ORIENTATIONS[orientation]))
    outline = turn * db.DBox(0, 0, *lef["size"])
    return db.DCplxTrans(x - outline.left, y - outline.bottom) * turn


def window_square(layout, die):
    """The cut keeps every shape that touches its window whole, so the window is
    taken from the median of the cut's small shapes, snapped to the grid."""
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() < 2 and box.height() < 2:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        fail("a window cut has no shapes")
    pitch_x, pitch_y = die.width() / GRID_COLUMNS, die.height() / GRID_ROWS
    column = int(statistics.median(xs) // pitch_x)
    row = int(statistics.median(ys) // pitch_y)
    return db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)


def read_markers(path):
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"{path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        fail(f"{path}: not a marker database")
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in RULES:
            continue
        value = item.findtext("values/value") or ""
        match = re.fullmatch(r"edge: \(([-\d.e]+),([-\d.e]+);([-\d.e]+),([-\d.e]+)\)", value.strip())
        if not match:
            fail(f"{path}: {rule} marker is not an edge: {value!r}")
        markers.append((rule, db.DEdge(*map(float, match.groups())), value.strip()))
    return markers


def covered(edge, edges, dbu):
    """True when the edge lies wholly on the outline of a region."""
    part = db.Edges([edge.to_itype(dbu)]) & edges
    return abs(part.length() * dbu - edge.length()) < 1e-4


def read_listed(path):
    listed = set()
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 5:
                fail(f"{path}:{number}: expected a rule and four coordinates")
            listed.add((words[0],) + tuple(round(float(word), 4) for word in words[1:]))
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off run's output folder")
    parser.add_argument("--gds", type=Path, required=True, help="the GDS that the run checked, as streamed")
    parser.add_argument("--lef-dir", type=Path, required=True, help="the kit's LEF folder")
    parser.add_argument("--masters", nargs="+", default=["fakeregfile_128x64", "fakeram7_256x34", "fakeram_256x128"])
    parser.add_argument("--windows", nargs="+", type=int, default=[62, 64, 66, 67])
    parser.add_argument("--list", action="store_true", help="print every marker")
    args = parser.parse_args()

    # The GDS must be the one that the run read
    report = json.loads((args.run / "report.json").read_text())
    digests = [value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")]
    digest = hashlib.sha256(args.gds.read_bytes()).hexdigest()
    if digest not in digests:
        fail(f"{args.gds} is not the GDS of {args.run} (sha256 {digest[:12]})")

    lefs = {master: read_lef(args.lef_dir / f"{master}.lef") for master in args.masters}
    macros, nets = read_def(args.run / "layout/final.def", set(args.masters))
    listed = read_listed(args.run / "drc/violations.txt")

    streamed = db.Layout()
    streamed.read(str(args.gds))
    streamed_top = streamed.top_cell()
    streamed_m4 = streamed.find_layer(*M4)
    for cell in streamed.each_cell():
        if cell.name in args.masters and not cell.is_empty():
            print(f"note: {cell.name} has a layout of its own in the GDS")

    # Each macro's M4 pins placed, with their names
    placed_pins = []
    outlines = {}
    for name, (master, x, y, orientation) in macros.items():
        lef = lefs[master]
        trans = placement(lef, x, y, orientation)
        outlines[name] = (trans * db.DBox(0, 0, *lef["size"]), [trans * box for box in lef["obs"]])
        for pin, boxes in lef["pins"].items():
            placed_pins += [(name, pin, trans * box) for box in boxes]

    rows = []
    for window in args.windows:
        cut = db.Layout()
        cut.read(str(args.run / f"drc/window{window}.gds"))
        dbu = cut.dbu
        die = cut.top_cell().dbbox()
        square = window_square(cut, die)
        markers = read_markers(args.run / f"drc/window{window}.lyrdb")
        if not markers:
            continue
        area = db.DBox()
        for _, edge, _ in markers:
            area += edge.bbox()
        area = area.enlarged(0.5, 0.5)
        clip = db.Region(area.to_itype(dbu))

        cut_edges = (db.Region(cut.top_cell().begin_shapes_rec(cut.find_layer(*M4))) & clip).merged().edges()
        block = db.Region()
        for polygon in db.Region(streamed_top.begin_shapes_rec_touching(streamed_m4, area)).each():
            block.insert(polygon.to_dtype(streamed.dbu).to_itype(dbu))
        block_edges = (block & clip).merged().edges()
        nearby = [pin for pin in placed_pins if pin[2].overlaps(area) or pin[2].touches(area)]
        abstract = db.Region()
        for _, _, box in nearby:
            abstract.insert(box.to_itype(dbu))
        abstract_edges = (abstract & clip).merged().edges()

        for rule, edge, text in markers:
            if not covered(edge, cut_edges, dbu):
                fail(f"window{window}: {text} lies on no M4 edge of the cut; check the coordinates")
            middle = edge.bbox().center()
            owner = next((name for name, (box, _) in outlines.items() if box.contains(middle)), None)
            box = edge.bbox()
            key = (rule,) + tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))
            on_pin = next((f"{pin}" for instance, pin, rect in nearby if instance == owner
                           and covered(edge, db.Edges(db.Polygon(rect.to_itype(dbu))), dbu)), None)
            in_obs = owner is not None and any(obs.contains(middle) for obs in outlines[owner][1])
            rows.append({
                "window": window, "rule": rule, "edge": edge, "text": text,
                "macro": owner, "master": macros[owner][0] if owner else None,
                "offset_nm": round((edge.p1.x - outlines[owner][0].left) * 1000) if owner else None,
                "pin": on_pin, "net": nets.get((owner, on_pin)) if on_pin else None, "obs": in_obs,
                "abstract": covered(edge, abstract_edges, dbu), "block": covered(edge, block_edges, dbu),
                "in_square": square.contains(edge.p1) and square.contains(edge.p2),
                "listed": key in listed,
            })

    # Pair each edge with the facing edge under 40 nm across and at most one
    # track above or below. The deck takes the part of an end that is an M4.S.2
    # marker out of M4.S.3, so the partner may be of either rule.
    for row in rows:
        faces_east = row["edge"].dy() < 0
        candidates = [other for other in rows if other is not row and other["window"] == row["window"]
                      and (other["edge"].dy() < 0) != faces_east
                      and 0 < (other["edge"].p1.x - row["edge"].p1.x) * (1 if faces_east else -1) < 0.040
                      and abs(other["edge"].bbox().center().y - row["edge"].bbox().center().y) <= 0.0481]
        partner = min(candidates, key=lambda other: abs(other["edge"].bbox().center().y - row["edge"].bbox().center().y),
                      default=None)
        if partner is None:
            row["cause"] = "unpaired"
        elif row["abstract"] and partner["abstract"]:
            row["cause"] = "macro abstract"
        elif row["block"] and partner["block"]:
            row["cause"] = "routing"
        else:
            row["cause"] = "abstract and routing"

    if args.list:
        print("window rule x y0 y1 macro offset_nm pin net in_obs abstract block in_square listed cause")
        for row in rows:
            edge = row["edge"]
            print(f"{row['window']} {row['rule']} {edge.p1.x:.3f} {min(edge.p1.y, edge.p2.y):.3f} "
                  f"{max(edge.p1.y, edge.p2.y):.3f} {row['macro']} {row['offset_nm']} {row['pin'] or '-'} "
                  f"{row['net'] or '-'} {int(row['obs'])} {int(row['abstract'])} {int(row['block'])} "
                  f"{int(row['in_square'])} {int(row['listed'])} {row['cause']}")

    # Summary
    counts = collections.Counter((row["master"], row["rule"], row["cause"], row["in_square"]) for row in rows)
    print(f"{'macro type':<20} {'rule':<7} {'cause':<22} {'in square':>9} {'crossing':>9}")
    for master, rule, cause in sorted({key[:3] for key in counts}, key=str):
        print(f"{str(master):<20} {rule:<7} {cause:<22} {counts[(master, rule, cause, True)]:>9} "
              f"{counts[(master, rule, cause, False)]:>9}")
    by_offset = collections.Counter((row["offset_nm"], row["pin"] is not None, row["abstract"], row["block"]) for row in rows)
    print("offset from the west edge (nm), on a LEF pin, on the abstract's outline, on the block's outline: count")
    for key, count in sorted(by_offset.items(), key=str):
        print(f"  {key}: {count}")
    print(f"markers {len(rows)}, inside their window's square {sum(row['in_square'] for row in rows)}, "
          f"listed in violations.txt {sum(row['listed'] for row in rows)}, "
          f"outside every macro {sum(row['macro'] is None for row in rows)}")
    if any(row["macro"] is None or row["cause"] == "unpaired" for row in rows):
        sys.exit(1)


if __name__ == "__main__":
    main()
