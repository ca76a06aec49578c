#!/usr/bin/env python3
"""Scan chain list of an ECO: the chain flops for the ECO script, and the list with its insertions."""

import argparse
import json
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_list(path):
    with open(path) as stream:
        data = json.load(stream)
    if not isinstance(data, dict) or not isinstance(data.get("chains"), list):
        raise SystemExit(f"{path}: no chain list")
    return data


def flops(args):
    data = read_list(args.chains)
    lines = []
    for chain in data["chains"]:
        if chain["clock"] != args.clock:
            continue
        for flop in chain["flops"]:
            lines.append(f"{chain['index']} {plain(flop)}")
    if not lines:
        raise SystemExit(f"{args.chains}: no chain on {args.clock}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


# One line of the ECO's record: "insert NEW before FLOP"
INSERT = re.compile(r"^insert (\S+) before (\S+)$")


def insert(args):
    data = read_list(args.chains)
    inserted = 0
    with open(args.record) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            match = INSERT.match(line)
            if not match:
                raise SystemExit(f"{args.record}:{number}: not an insertion: {line}")
            new, before = match.groups()
            places = [(chain, position) for chain in data["chains"]
                      for position, flop in enumerate(chain["flops"]) if plain(flop) == before]
            if len(places) != 1:
                raise SystemExit(f"{args.record}:{number}: {before} is in {len(places)} chains, not one")
            chain, position = places[0]
            if any(plain(flop) == new for other in data["chains"] for flop in other["flops"]):
                raise SystemExit(f"{args.record}:{number}: {new} is in a chain already")
            chain["flops"].insert(position, new)
            chain["length"] = len(chain["flops"])
            inserted += 1
    if inserted == 0:
        raise SystemExit(f"{args.record}: no insertion")
    with open(args.out, "w") as stream:
        json.dump(data, stream, indent=1)
        stream.write("\n")
    print(f"eco chains: {inserted} flops inserted")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("flops", help="chain flops on one clock, one 'INDEX NAME' a line")
    listing.add_argument("--chains", required=True)
    listing.add_argument("--clock", default="clk")
    listing.add_argument("-o", "--out", required=True)
    adding = commands.add_parser("insert", help="the chain list with the ECO's insertions")
    adding.add_argument("--chains", required=True)
    adding.add_argument("--record", required=True)
    adding.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    return flops(args) if args.command == "flops" else insert(args)


if __name__ == "__main__":
    sys.exit(main())
