#!/usr/bin/env python3
"""Net with the most sink pins in a routed DEF, signal and clock nets apart."""

import argparse
import gzip
import sys

# The design is routed with one driver on every net, so a net's sinks are its
# pins less one. Supply nets are left out, also when they stand in NETS.
SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


def open_def(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(lines, path):
    """Yields each statement of the NETS section as a list of tokens, then the declared count."""
    declared = None
    tokens = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if declared is None:
            if words[:1] == ["NETS"]:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise DefError(f"{path}:{number}: unreadable NETS header")
                declared = int(words[1])
            continue
        if words[:2] == ["END", "NETS"]:
            if tokens:
                raise DefError(f"{path}:{number}: net {tokens[1] if len(tokens) > 1 else '?'} has no closing ';'")
            return declared
        for word in words:
            if word == ";":
                yield number, tokens
                tokens = []
            else:
                tokens.append(word)
    if declared is None:
        raise DefError(f"{path}: no NETS section")
    raise DefError(f"{path}: NETS section has no END NETS")


def parse_net(tokens, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: statement in NETS does not start with '- name'")
    name = tokens[1]
    pins = []
    use = "SIGNAL"
    index = 2

    # connections up to the first property
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(":
            raise DefError(f"{path}:{number}: net {name}: unexpected '{tokens[index]}' among the pins")
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise DefError(f"{path}:{number}: net {name}: pin without ')'") from None
        pin = tokens[index + 1:close]
        if len(pin) < 2:
            raise DefError(f"{path}:{number}: net {name}: pin '{' '.join(pin)}' is not 'instance pin'")
        pins.append(f"{pin[0]} {pin[1]}")
        index = close + 1

    # USE is the only property read
    for position in range(index, len(tokens) - 2):
        if tokens[position] == "+" and tokens[position + 1] == "USE":
            use = tokens[position + 2]
            break
    return name, use, pins


def read_nets(path):
    nets = []
    with open_def(path) as lines:
        walker = statements(lines, path)
        while True:
            try:
                number, tokens = next(walker)
            except StopIteration as end:
                declared = end.value
                break
            nets.append(parse_net(tokens, path, number))
    if len(nets) != declared:
        raise DefError(f"{path}: NETS declares {declared} nets, {len(nets)} were read")
    return nets


def worst(nets, count):
    ranked = sorted(nets, key=lambda net: (-max(len(net[2]) - 1, 0), net[0]))
    return ranked[:count]


def report(path, count):
    nets = read_nets(path)
    signal = [net for net in nets if net[1] not in SUPPLY_USES and net[1] != "CLOCK"]
    clock = [net for net in nets if net[1] == "CLOCK"]
    supply = len(nets) - len(signal) - len(clock)
    if not signal:
        raise DefError(f"{path}: no signal net")

    print(f"{path}: {len(nets)} nets, {len(signal)} signal, {len(clock)} clock, {supply} supply left out")
    for kind, group in (("signal", signal), ("clock", clock)):
        if not group:
            print(f"  {kind:6}  none")
            continue
        for name, _, pins in worst(group, count):
            print(f"  {kind:6}  {max(len(pins) - 1, 0):6} sinks  {name}")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Sinks are a net's pins less its one driver. Supply nets (USE POWER or GROUND, "
        "and SPECIALNETS) are left out. Exits 2 on a DEF whose NETS section cannot be read "
        "in full or whose net count differs from its header.")
    parser.add_argument("defs", nargs="+", metavar="DEF", help="routed DEF, plain or .gz")
    parser.add_argument("--top", type=int, default=1, metavar="N", help="nets listed of each kind (default 1)")
    args = parser.parse_args()
    if args.top < 1:
        parser.error("--top must be at least 1")

    try:
        for path in args.defs:
            report(path, args.top)
    except (OSError, DefError) as error:
        print(f"worst_fanout: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
