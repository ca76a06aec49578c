#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path, encoding="utf-8", errors="replace") as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def read_def(def_path, technology, lef_paths):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, which
    # loses the vias of a DEF streamed from elsewhere, so every LEF is given
    # here by its full path.
    config.lef_files = list(lef_paths)
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def uncovered_pins(layout, top):
    """Pin shapes of the top cell that drawn metal of their layer leaves
    uncovered, by drawing layer."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.find_layer(info.layer, 0)
        pins = db.Region(top.shapes(index))
        if pins.is_empty():
            continue
        metal = db.Region() if drawing is None else db.Region(top.begin_shapes_rec(drawing))
        missing = pins - metal
        if not missing.is_empty():
            found[(info.layer, 0)] = pins.interacting(missing)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.technology, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_path}")

    # The LEF abstracts of cells and macros give way to the real layouts.
    # Cells that the DEF reader made for vias are kept.
    library_cells = macro_names(args.lef[1:])
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in library_cells:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is placed nowhere")
            errors += 1

    # On this kit the router's wires cover every pin that they reach, so pin
    # shapes stay on their own datatype. A pin without metal belongs to a port
    # that nothing inside reads; drawing one would make a sliver of metal.
    for (layer, _), pins in sorted(uncovered_pins(merged, merged_top).items()):
        print(f"gds: {pins.count()} pin shapes on layer {layer} have no metal (unconnected ports)")

    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    merged.write(args.out, options)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
