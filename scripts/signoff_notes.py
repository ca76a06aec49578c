#!/usr/bin/env python3
"""The note lines of a sign-off report, as configuration, check and note."""

import argparse
import re
import sys

HEADER = re.compile(r"^signoff \S+: (\S+) \(")
CHECK = re.compile(r"^([A-Z][A-Z/]*)\s{2,}([a-z_]+)\s+(.*)$")
NOTE = re.compile(r"^\s+note: (.*)$")
VERDICT = re.compile(r"^SIGNOFF ([A-Z]+) ([^\s:]+)")


class ReportError(Exception):
    pass


def read_notes(lines, name):
    """Returns (configuration, verdict, [(check, note)]) for every configuration in the report."""
    sections = []
    configuration = None
    check = None
    notes = []
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        if header:
            if configuration:
                raise ReportError(f"{name}:{number}: {configuration} has no verdict line before the next report")
            configuration, check, notes = header.group(1), None, []
            continue
        verdict = VERDICT.match(line)
        if verdict:
            if configuration is None:
                raise ReportError(f"{name}:{number}: verdict line without a report header")
            if verdict.group(2) != configuration:
                raise ReportError(f"{name}:{number}: verdict of {verdict.group(2)} in the report of {configuration}")
            sections.append((configuration, verdict.group(1), notes))
            configuration = None
            continue
        if configuration is None:
            continue
        matched = CHECK.match(line)
        if matched:
            check = matched.group(2)
            continue
        note = NOTE.match(line)
        if note:
            if check is None:
                raise ReportError(f"{name}:{number}: note before any check line")
            notes.append((check, note.group(1)))
    if configuration:
        raise ReportError(f"{name}: {configuration} has no verdict line")
    if not sections:
        raise ReportError(f"{name}: no verdict line")
    return sections


def print_table(sections):
    for configuration, verdict, notes in sections:
        for check, note in notes:
            print(f"{configuration}\t{check}\t{note}")


def print_rst(sections):
    for configuration, verdict, notes in sections:
        title = f"``{configuration}`` (SIGNOFF {verdict})"
        print(title)
        print("~" * len(title))
        print()
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Check\n     - Note")
        for check, note in notes:
            print(f"   * - ``{check}``\n     - {note}")
        print()


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Reads the report printed by the sign-off command (one or more configurations, each "
        "from its 'signoff VERSION: NAME (...)' line to its 'SIGNOFF VERDICT NAME' line), skipping "
        "other lines. Prints configuration, check and note separated by tabs. Exits 2 when a "
        "configuration has no verdict line, or the report has none.")
    parser.add_argument("report", help="sign-off report, or - for standard input")
    parser.add_argument("--rst", action="store_true", help="print a list-table for each configuration")
    args = parser.parse_args()

    try:
        if args.report == "-":
            sections = read_notes(sys.stdin, "stdin")
        else:
            with open(args.report) as lines:
                sections = read_notes(lines, args.report)
    except (OSError, ReportError) as error:
        print(f"signoff_notes: {error}", file=sys.stderr)
        return 2

    if args.rst:
        print_rst(sections)
    else:
        print_table(sections)
    return 0


if __name__ == "__main__":
    sys.exit(main())
