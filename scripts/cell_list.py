#!/usr/bin/env python3
"""Derive the approved cell list from the installed ASAP7 RVT, LVT and SLVT libraries."""

import argparse
import gzip
import multiprocessing
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
LIBERTY_NAME = re.compile(
    r"^asap7sc7p5t_(?P<family>\w+?)_(?P<vt>RVT|LVT|SLVT)_(?P<corner>SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
LEF_NAME = re.compile(r"^asap7sc7p5t_28_(?P<suffix>R|L|SL)_1x_\w+\.lef$")
CELL_NAME = re.compile(r"^(?P<base>[A-Z0-9]+?)x(?P<size>p?\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<suffix>R|L|SL)$")

# An inverting AND-OR or OR-AND cell: AOI221, OAI33, A2O1A1I, O2A1O1I
INVERTING_AND_OR = re.compile(r"^(?:AOI\d+|OAI\d+|(?:[AO]\d+){2,}I)$")
MAX_INVERTING_INPUTS = 4

LIBERTY_TOKENS = re.compile(
    r"(?P<group>\b(?P<kind>cell|pin|pg_pin|bus|bundle)\s*\(\s*\"?(?P<name>[^\")]*)\"?\s*\)\s*\{)"
    r"|(?P<direction>\bdirection\s*:\s*\"?(?P<value>\w+)\"?)"
    r"|(?P<open>\{)|(?P<close>\})")
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as stream:
        return stream.read()


def liberty_cells(path):
    """Return {cell: input pin count, or None where pins form a bus or bundle} for one Liberty file."""
    text = COMMENT.sub(" ", read_text(path))
    cells = {}
    stack = []
    for match in LIBERTY_TOKENS.finditer(text):
        if match.group("group"):
            kind = match.group("kind")
            name = match.group("name").strip()
            if kind == "cell":
                if any(entry[0] == "cell" for entry in stack):
                    raise LibertyError(f"{path}: cell {name} inside another cell")
                cells[name] = 0
            elif kind in ("bus", "bundle") and stack and stack[-1][0] == "cell":
                # Pins grouped into a bus or bundle are not counted one by one.
                cells[stack[-1][1]] = None
            stack.append((kind, name))
        elif match.group("direction"):
            if stack and stack[-1][0] == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                if match.group("value") == "input" and cells[stack[-2][1]] is not None:
                    cells[stack[-2][1]] += 1
        elif match.group("open"):
            stack.append((None, None))
        else:
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        raise LibertyError(f"{path}: file ends inside a group")
    if not cells:
        raise LibertyError(f"{path}: no cells found")
    return cells


def lef_cells(path):
    """Return {macro: class} for one cell LEF."""
    macros = {}
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            current = words[1]
            macros[current] = ""
        elif words[0] == "CLASS" and current is not None and not macros[current]:
            macros[current] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "END" and len(words) >= 2 and words[1] == current:
            current = None
    if not macros:
        raise LibertyError(f"{path}: no MACRO found")
    return macros


def find_libraries(lib_dir):
    found = []
    for path in sorted(lib_dir.iterdir()):
        match = LIBERTY_NAME.match(path.name)
        if match:
            found.append((path, match.group("vt"), match.group("corner")))
    return found


def find_lefs(lef_dir):
    found = {}
    for path in sorted(lef_dir.iterdir()):
        match = LEF_NAME.match(path.name)
        if match:
            found[match.group("suffix")] = path
    return found


def removal_reasons(cell, inputs):
    """Why a logic cell is off the list; empty when it stays."""
    match = CELL_NAME.match(cell)
    if not match:
        return []
    reasons = []
    if match.group("size").startswith("p"):
        reasons.append("below unit drive")
    if INVERTING_AND_OR.match(match.group("base")):
        if inputs is None:
            raise LibertyError(f"cell {cell} has bus or bundle pins, so its inputs are not counted")
        if inputs > MAX_INVERTING_INPUTS:
            reasons.append(f"inverting AND-OR with more than {MAX_INVERTING_INPUTS} inputs")
    return reasons


def derive(lib_dir, lef_dir, jobs):
    libraries = find_libraries(lib_dir)
    lefs = find_lefs(lef_dir)
    missing_vt = [vt for vt in FLAVOURS if not any(entry[1] == vt for entry in libraries)]
    if missing_vt:
        raise LibertyError(f"no Liberty files for {', '.join(missing_vt)} in {lib_dir}")
    missing_lef = [suffix for suffix in FLAVOURS.values() if suffix not in lefs]
    if missing_lef:
        raise LibertyError(f"no cell LEF for flavour {', '.join(missing_lef)} in {lef_dir}")

    with multiprocessing.Pool(jobs) as pool:
        parsed = pool.map(liberty_cells, [entry[0] for entry in libraries])

    # inputs per cell, and the corners that characterize it
    inputs = {}
    corners = defaultdict(set)
    for (path, vt, corner), cells in zip(libraries, parsed):
        for cell, count in cells.items():
            if not cell.endswith("_" + FLAVOURS[vt]):
                raise LibertyError(f"{path}: cell {cell} does not carry the {vt} suffix")
            if inputs.setdefault(cell, count) != count:
                raise LibertyError(f"{path}: cell {cell} has {count} inputs here and {inputs[cell]} elsewhere")
            corners[cell].add(corner)

    layouts = {}
    for suffix, path in lefs.items():
        for macro, kind in lef_cells(path).items():
            layouts[macro] = kind

    approved = {}
    removed = {}
    for cell in sorted(inputs):
        reasons = removal_reasons(cell, inputs[cell])
        if cell not in layouts:
            reasons.append("no layout in the flavour's LEF")
        if corners[cell] != set(CORNERS):
            reasons.append("not characterized at " + ", ".join(sorted(set(CORNERS) - corners[cell])))
        if reasons:
            removed[cell] = reasons
        else:
            approved[cell] = "logic"

    # Tap, filler and decap cells have no Liberty view and stay on the list.
    for macro, kind in layouts.items():
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            approved[macro] = "physical"

    return approved, removed


def flavour_of(cell):
    for vt, suffix in FLAVOURS.items():
        if cell.endswith("_ASAP7_75t_" + suffix):
            return vt
    return "other"


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", type=Path,
                        default=Path(flow_home, "platforms/asap7/lib/NLDM") if flow_home else None)
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(flow_home, "platforms/asap7/lef") if flow_home else None)
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    if args.lib_dir is None or args.lef_dir is None:
        sys.exit("cell_list: FLOW_HOME is not set and no --lib-dir/--lef-dir given")
    for folder in (args.lib_dir, args.lef_dir):
        if not folder.is_dir():
            sys.exit(f"cell_list: {folder} is not a folder")

    try:
        approved, removed = derive(args.lib_dir, args.lef_dir, args.jobs)
    except (LibertyError, OSError) as error:
        sys.exit(f"cell_list: {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "approved.txt").write_text("".join(cell + "\n" for cell in sorted(approved)))
    (args.out / "dont_use.txt").write_text("".join(cell + "\n" for cell in sorted(removed)))

    logic = [cell for cell, kind in approved.items() if kind == "logic"]
    physical = [cell for cell, kind in approved.items() if kind == "physical"]
    print(f"approved {len(approved)}: {len(logic)} logic, {len(physical)} tap, filler and decap")
    for vt in FLAVOURS:
        count = sum(1 for cell in logic if flavour_of(cell) == vt)
        print(f"  {vt:5s} {count} logic cells")
    print(f"removed {len(removed)} (a cell may fall under several rules):")
    rules = Counter(reason for reasons in removed.values() for reason in reasons)
    for reason, count in sorted(rules.items()):
        print(f"  {count:4d} {reason}")
    print(f"wrote {args.out / 'approved.txt'} and {args.out / 'dont_use.txt'}")


if __name__ == "__main__":
    main()
