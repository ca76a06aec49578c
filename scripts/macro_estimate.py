#!/usr/bin/env python3
"""Estimated corner views of the SRAM macros, and the check of their paths.

The kit gives the macros one typical view. 'views' writes copies whose delay,
transition, setup and hold tables are scaled by the kit's own flop from
typical to the corner, taking per quantity the threshold-voltage flavour that
is worse for that corner's check. 'check' reads the macro path reports of
flow/macro_estimate.tcl and fails on a negative slack or a missing line.
"""

import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

REFERENCE_CELL = "DFFHQNx1_ASAP7_75t_{suffix}"
FLAVOURS = {"RVT": "R", "SRAM": "SRAM"}
KIT_SEQ = "asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"

# quantity: (timing type, table kinds) on the reference flop. Setup and hold
# take the one table of each whose typical mean is clearly positive, since a
# ratio of values near zero says nothing.
QUANTITIES = {
    "delay": ("rising_edge", ("cell_rise", "cell_fall")),
    "transition": ("rising_edge", ("rise_transition", "fall_transition")),
    "setup": ("setup_rising", ("rise_constraint",)),
    "hold": ("hold_rising", ("fall_constraint",)),
}
# At SS every larger value is worse; at FF a faster clock to output and a
# longer hold are.
WORSE_IS_LARGER = {
    "ss": {"delay": True, "transition": True, "setup": True, "hold": True},
    "ff": {"delay": False, "transition": False, "setup": True, "hold": True},
}
MIN_TYPICAL_PS = 5.0


def fail(message):
    print(f"macro estimate: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced braces")


def cell_block(text, name):
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        fail(f"no cell {name}")
    return text[match.end() - 1:group_end(text, match.end() - 1)]


def table_means(block):
    """Mean of every table kind by timing type, over all arcs of the cell."""
    values = {}
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        group = block[match.end() - 1:group_end(block, match.end() - 1)]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not kind:
            continue
        for table in re.finditer(r"(\w+)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", group, re.S):
            numbers = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)
            if not numbers:
                fail(f"table {table.group(1)} without values")
            parsed = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", numbers.group(1))]
            values.setdefault((kind.group(1), table.group(1)), []).extend(parsed)
    return {key: statistics.mean(numbers) for key, numbers in values.items()}


def ratios(kit_dir, corner):
    """Corner to typical ratio of each quantity, worst flavour first."""
    target = corner.upper()
    found = {}
    for flavour, suffix in FLAVOURS.items():
        cell = REFERENCE_CELL.format(suffix=suffix)
        typical = table_means(cell_block(read_text(kit_dir / KIT_SEQ.format(flavour=flavour, corner="TT")), cell))
        scaled = table_means(cell_block(read_text(kit_dir / KIT_SEQ.format(flavour=flavour, corner=target)), cell))
        for quantity, (timing_type, kinds) in QUANTITIES.items():
            for kind in kinds:
                key = (timing_type, kind)
                if key not in typical or key not in scaled:
                    fail(f"{cell} has no {kind} of {timing_type}")
                if typical[key] < MIN_TYPICAL_PS:
                    fail(f"{cell} {kind} of {timing_type} is {typical[key]:.2f} ps at TT, too small for a ratio")
                found.setdefault(quantity, []).append((scaled[key] / typical[key], f"{flavour} {kind}"))
    chosen = {}
    for quantity, candidates in found.items():
        pick = max if WORSE_IS_LARGER[corner][quantity] else min
        chosen[quantity] = pick(candidates)
    return chosen


TABLE_START = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|"
                         r"rise_constraint|fall_constraint|rise_power|fall_power)\s*\(")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")


def scale_library(text, factors, header):
    """Scales the timing tables of one macro view line by line."""
    out = [header]
    timing_type = None
    factor = None
    in_values = False
    scaled_tables = 0
    for line in text.splitlines():
        if re.match(r"^\s*timing\s*\(\s*\)", line):
            timing_type = None
        kind = TIMING_TYPE.match(line)
        if kind:
            timing_type = kind.group(1)
        start = TABLE_START.match(line)
        if start:
            table = start.group(1)
            if table.endswith("_power"):
                factor = None
            elif table.startswith("cell_"):
                factor = factors["delay"]
            elif table.endswith("_transition"):
                factor = factors["transition"]
            elif timing_type == "setup_rising":
                factor = factors["setup"]
            elif timing_type == "hold_rising":
                factor = factors["hold"]
            else:
                fail(f"constraint table under timing type {timing_type}")
            if factor is not None:
                scaled_tables += 1
        if factor is not None and re.match(r"^\s*values\s*\(", line):
            in_values = True
        if in_values:
            line = re.sub(r'"([^"]*)"', lambda match: '"%s"' % ", ".join(
                f"{float(value) * factor:.4f}" for value in match.group(1).split(",")), line)
            if ")" in line.split('"')[-1]:
                in_values = False
                factor = None
        out.append(line)
    if in_values:
        fail("values table without its end")
    if scaled_tables == 0:
        fail("no timing table found")
    return "\n".join(out) + "\n", scaled_tables


def command_views(arguments):
    kit_dir = Path(arguments.kit_dir)
    chosen = ratios(kit_dir, arguments.corner)
    factors = {quantity: ratio for quantity, (ratio, _) in chosen.items()}
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    lines = [f"corner {arguments.corner}"]
    for quantity, (ratio, source) in sorted(chosen.items()):
        lines.append(f"ratio {quantity} {ratio:.3f} {source.replace(' ', '_')}")
    header = ("/* Generated by scripts/macro_estimate.py: an estimated %s view, the typical view's "
              "tables scaled by %s. Not a kit view. */" % (
                  arguments.corner.upper(),
                  ", ".join(f"{quantity} {factors[quantity]:.3f}" for quantity in sorted(factors))))
    for library in arguments.libraries:
        text, count = scale_library(read_text(library), factors, header)
        if arguments.library_suffix:
            text, renamed = LIBRARY_NAME.subn(r"\1\2%s\3" % arguments.library_suffix, text, count=1)
            if renamed != 1:
                fail(f"no library name in {library}")
        (out_dir / Path(library).name).write_text(text)
        lines.append(f"view {Path(library).name} {count} tables")
    (out_dir / "ratios.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# A copy that is read beside the kit's view needs a library name of its own.
LIBRARY_NAME = re.compile(r"^(\s*library\s*\(\s*)([A-Za-z0-9_]+)(\s*\))", re.MULTILINE)

REPORT_LINE = re.compile(r"^(ss|ff) (typical|estimate) (macro10|macro5) (to_macro|from_macro) "
                         r"(setup|hold) (-?\d+\.\d) (\S+)$")


def command_check(arguments):
    figures = {}
    for entry in arguments.report:
        path = Path(entry)
        if not path.is_file():
            fail(f"no report {path}")
        for line in path.read_text().splitlines():
            match = REPORT_LINE.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            corner, view, derate, group, check, slack, endpoint = match.groups()
            figures[(corner, view, derate, group)] = (check, float(slack), endpoint)
    failed = []
    rows = []
    for corner in ("ss", "ff"):
        for view in ("typical", "estimate"):
            for derate in ("macro10", "macro5"):
                for group in ("to_macro", "from_macro"):
                    key = (corner, view, derate, group)
                    if key not in figures:
                        failed.append(f"no figure for {' '.join(key)}")
                        continue
                    check, slack, endpoint = figures[key]
                    judged = view == "estimate" and derate == "macro5"
                    verdict = "" if not judged else ("pass" if slack >= 0 else "FAIL")
                    if judged and slack < 0:
                        failed.append(f"{corner} {group} {check} {slack:+.1f} ps at {endpoint}")
                    rows.append(f"{corner:3} {view:9} {derate:8} {group:11} {check:6} {slack:+8.1f}  {verdict:5} {endpoint}")
    text = "\n".join(rows) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text, end="")
    if failed:
        for line in failed:
            print(f"macro estimate: {line}")
        print("MACRO ESTIMATE FAIL")
        sys.exit(1)
    print("MACRO ESTIMATE PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views")
    views.add_argument("--kit-dir", required=True)
    views.add_argument("--corner", choices=("ss", "ff"), required=True)
    views.add_argument("--out", required=True)
    views.add_argument("--library-suffix", default="")
    views.add_argument("libraries", nargs="+")
    check = commands.add_parser("check")
    check.add_argument("--report", action="append", required=True)
    check.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.command == "views":
        command_views(arguments)
    else:
        command_check(arguments)


if __name__ == "__main__":
    main()
