#!/usr/bin/env python3
"""Clock skew and port register arrival of the final layout against the timing budget."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"[-+]?\d+(?:\.\d+)?"
# key pattern by figure, with the clock's name in place of {clock}
FIGURES = {
    "latency": rf"latency_{{clock}}_ps ({NUMBER}) ({NUMBER}) ({NUMBER})",
    "sink_spread": rf"sink_spread_{{clock}}_ps ({NUMBER})",
    "skew_setup": rf"skew_setup_{{clock}}_ps ({NUMBER}) (\S+) (\S+)",
    "skew_hold": rf"skew_hold_{{clock}}_ps ({NUMBER}) (\S+) (\S+)",
    "port_registers": r"port_registers_{clock} (\d+)",
    "port_offset": rf"port_offset_{{clock}}_ps ({NUMBER}) (\S+)",
}
OPTIONAL = {
    "macro_latency": rf"macro_latency_{{clock}}_ps ({NUMBER}) ({NUMBER}) ({NUMBER})",
    "macro_offset": rf"macro_offset_{{clock}}_ps ({NUMBER})",
}


class ReportError(Exception):
    pass


def read_report(corner, path, clocks):
    try:
        lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise ReportError(str(error))
    if not lines or lines[0] != f"corner {corner}":
        raise ReportError(f"{path}: does not start with 'corner {corner}'")
    patterns = []
    for clock in clocks:
        for name, pattern in list(FIGURES.items()) + list(OPTIONAL.items()):
            patterns.append((clock, name, re.compile(pattern.format(clock=re.escape(clock)) + "$")))
    figures = {}
    for line in lines[1:]:
        for clock, name, pattern in patterns:
            match = pattern.match(line)
            if match:
                if (clock, name) in figures:
                    raise ReportError(f"{path}: '{name}' of {clock} is given twice")
                figures[clock, name] = match.groups()
                break
        else:
            raise ReportError(f"{path}: unparsed line '{line}'")
    for clock in clocks:
        for name in FIGURES:
            if (clock, name) not in figures:
                raise ReportError(f"{path}: no '{name}' figure of {clock}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, metavar="CORNER=PATH",
                        help="a report of flow/clock_report.tcl")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--skew-budget", action="append", required=True, metavar="[CORNER=]PS",
                        help="skew budget in ps, for every corner or, as CORNER=PS, for one; "
                             "a corner's own budget goes before the general one")
    parser.add_argument("--port-budget", type=float, required=True, help="ps")
    parser.add_argument("--macro-offset", action="append", default=[], metavar="CLOCK:CORNER=LOW:HIGH",
                        help="planned window of the macros' mean clock offset from the registers, ps")
    args = parser.parse_args()

    budgets = {}
    for item in args.skew_budget:
        match = re.fullmatch(rf"(?:(\S+)=)?({NUMBER})", item)
        if not match:
            print(f"clock check: --skew-budget {item}: expected PS or CORNER=PS", file=sys.stderr)
            sys.exit(2)
        corner, value = match.groups()
        if corner in budgets:
            print(f"clock check: --skew-budget given twice for {corner or 'every corner'}", file=sys.stderr)
            sys.exit(2)
        budgets[corner] = float(value)

    windows = {}
    for item in args.macro_offset:
        match = re.fullmatch(rf"(\S+):(\S+)=({NUMBER}):({NUMBER})", item)
        if not match:
            print(f"clock check: --macro-offset {item}: expected CLOCK:CORNER=LOW:HIGH", file=sys.stderr)
            sys.exit(2)
        clock, corner, low, high = match.groups()
        windows[clock, corner] = (float(low), float(high))

    failures = []
    rows = []
    used_budgets = {}
    try:
        for item in args.report:
            corner, separator, path = item.partition("=")
            if not separator or not corner or not path:
                raise ReportError(f"--report {item}: expected CORNER=PATH")
            figures = read_report(corner, path, args.clocks)
            budget = budgets.get(corner, budgets.get(None))
            if budget is None:
                raise ReportError(f"no skew budget for corner {corner}")
            used_budgets[corner] = budget
            for clock in args.clocks:
                early, mean, late = (float(value) for value in figures[clock, "latency"])
                spread = float(figures[clock, "sink_spread"][0])
                setup, setup_from, setup_to = figures[clock, "skew_setup"]
                hold, hold_from, hold_to = figures[clock, "skew_hold"]
                count = int(figures[clock, "port_registers"][0])
                offset, offset_pin = figures[clock, "port_offset"]
                setup, hold, offset = float(setup), float(hold), float(offset)
                macro = figures.get((clock, "macro_offset"))
                macro = float(macro[0]) if macro else None
                rows.append((clock, corner, early, mean, late, spread, setup, hold, count, offset, macro))
                window = windows.pop((clock, corner), None)
                if window is not None:
                    if macro is None:
                        raise ReportError(f"{path}: no macro offset of {clock}, which has a planned window")
                    if not window[0] <= macro <= window[1]:
                        failures.append(f"{clock} {corner}: macro clock offset {macro:+.1f} ps outside the "
                                        f"planned {window[0]:+g} to {window[1]:+g} ps")
                elif macro is not None and abs(macro) > budget:
                    failures.append(f"{clock} {corner}: macro clock offset {macro:+.1f} ps is unplanned "
                                    f"and over {budget:g} ps")
                if count == 0:
                    failures.append(f"{clock} {corner}: no port registers")
                if setup > budget:
                    failures.append(f"{clock} {corner}: setup skew {setup:.1f} ps over {budget:g} ps, "
                                    f"{setup_from} to {setup_to}")
                if hold > budget:
                    failures.append(f"{clock} {corner}: hold skew {hold:.1f} ps over {budget:g} ps, "
                                    f"{hold_from} to {hold_to}")
                if abs(offset) > args.port_budget:
                    failures.append(f"{clock} {corner}: port register {offset_pin} {offset:+.1f} ps from the mean, "
                                    f"budget {args.port_budget:g} ps")
        if windows:
            raise ReportError("no report for the planned macro offset of "
                              + ", ".join(f"{clock} at {corner}" for clock, corner in windows))
    except ReportError as error:
        print(f"clock check: {error}", file=sys.stderr)
        sys.exit(2)

    print(f"{'clock':<8} {'corner':<6} {'latency min/mean/max':>22} {'spread':>7} {'setup skew':>10} "
          f"{'hold skew':>9} {'port regs':>9} {'port offset':>11} {'macro offset':>12}")
    for clock, corner, early, mean, late, spread, setup, hold, count, offset, macro in rows:
        latency = f"{early:.1f}/{mean:.1f}/{late:.1f}"
        macro_text = "-" if macro is None else f"{macro:+.1f}"
        print(f"{clock:<8} {corner:<6} {latency:>22} {spread:>7.1f} {setup:>10.1f} {hold:>9.1f} "
              f"{count:>9} {offset:>+11.1f} {macro_text:>12}")
    for failure in failures:
        print(f"FAIL {failure}")
    unused = sorted(corner for corner in budgets if corner is not None and corner not in used_budgets)
    if unused:
        print(f"clock check: a skew budget for {', '.join(unused)}, which no report has", file=sys.stderr)
        sys.exit(2)
    budget_text = ", ".join(f"{corner} {value:g}" for corner, value in used_budgets.items())
    print(f"clock check: skew budget {budget_text} ps, port budget {args.port_budget:g} ps, "
          f"{'pass' if not failures else f'{len(failures)} failures'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
