#!/usr/bin/env python3
"""Write a copy of a DEF with the driver of one instance pin's net placed elsewhere

A bad input for the clock tree's shape check (make narrow-clock-trunk-bad): the repeater that
drives the given pin's net is moved to the given place, in microns, and nothing else changes.
"""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"def move: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN whose net's driver moves")
    parser.add_argument("--to", nargs=2, type=float, required=True, metavar=("X", "Y"))
    args = parser.parse_args()
    instance, pin = args.pin.rsplit("/", 1)

    units = None
    in_nets = False
    statement = []
    target = None
    for line in open(args.def_path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if words[:1] == ["NETS"]:
            in_nets = True
            continue
        if in_nets and words[:2] == ["END", "NETS"]:
            break
        if in_nets:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                head = " ".join(statement).split(" + ")[0]
                statement = []
                connections = CONNECTION.findall(head)
                if (instance, pin) in connections:
                    drivers = [i for i, p in connections if p == "Y" and i != "PIN"]
                    if len(drivers) != 1:
                        fail(f"the net on {args.pin} has {len(drivers)} drivers on a Y pin")
                    target = drivers[0]
                    break
    if units is None or target is None:
        fail(f"no net on {args.pin} in {args.def_path}")

    x, y = (round(value * units) for value in args.to)
    placed = re.compile(r"^(\s*-\s+" + re.escape(target) + r"\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+\s+-?\d+\s*(\).*)$")
    moved = 0
    with open(args.out, "w") as out:
        for line in open(args.def_path):
            match = placed.match(line)
            if match:
                line = f"{match.group(1)} {x} {y} {match.group(2)}\n"
                moved += 1
            out.write(line)
    if moved != 1:
        fail(f"{target} was found placed on {moved} lines, not one")
    print(f"def move: {target}, the driver of {args.pin}'s net, placed at ({args.to[0]}, {args.to[1]}) um "
          f"in {args.out}")


if __name__ == "__main__":
    main()
