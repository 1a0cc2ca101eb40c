#!/usr/bin/env python3
"""Write the place of every pin on the west and east die edges of a layout, as a Tcl list.

The top's pin stage reads the list and places those pins where they were, so that the pin map
of a released block stays as released. With --all it writes every signal pin of the layout, for
a block whose pins all keep their released places (the partition of a grade), under the list
name that --variable gives. Each entry gives the pin, its layer, the centre of its shape in
microns and the shape's width and height. Stops on a DEF without a PINS section or a die area,
and on a pin line that it can't read.

usage: side_pins.py --def FINAL.def --label TEXT --out FILE [--all --variable NAME]
"""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    """Return the die's width, its units and each pin's layer, centre and size in DEF units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    start, end = text.find("\nPINS"), text.find("\nEND PINS")
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"side_pins: {path} lacks its units, die area or PINS section")
    pins = {}
    for block in text[start:end].split("\n    - ")[1:]:
        block = "    - " + block
        if "+ SPECIAL" in block.splitlines()[0]:
            continue  # supply pins, which the grid places
        name = PIN.match(block)
        if not name:
            sys.exit(f"side_pins: can't read the pin entry {block.splitlines()[0]!r}")
        layer, placed = LAYER.search(block), PLACED.search(block)
        if not layer or not placed:
            sys.exit(f"side_pins: pin {name.group(1)} has no layer shape or place")
        if placed.group(3) != "N":
            sys.exit(f"side_pins: pin {name.group(1)} is turned ({placed.group(3)}), which this list can't give")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x, y = int(placed.group(1)), int(placed.group(2))
        pins[name.group(1)] = (layer.group(1), x + (x0 + x1) / 2, y + (y0 + y1) / 2, x1 - x0, y1 - y0)
    return int(units.group(1)), int(die.group(1)), int(die.group(3)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", required=True, help="the release and run that the layout is, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--all", action="store_true", help="every signal pin, not only the west and east ones")
    parser.add_argument("--variable", default="side_pin_places", help="name of the Tcl list")
    args = parser.parse_args()
    units, die_x0, die_x1, pins = read_pins(args.def_file)
    if args.all:
        side = dict(pins)
        where = "All signal pins"
    else:
        side = {name: pin for name, pin in pins.items()
                if pin[1] - pin[3] / 2 <= die_x0 or pin[1] + pin[3] / 2 >= die_x1}
        where = "Pins on the west and east die edges"
    if not side:
        sys.exit(f"side_pins: no pin of {args.def_file} lies on the west or east edge")
    with open(args.out, "w") as out:
        out.write(f"# {where} of {args.label}, written by scripts/side_pins.py\n")
        out.write("# from that layout's DEF. Do not edit: write it again from a released layout.\n")
        out.write("# Each entry: pin, layer, centre x and y, width and height, in microns.\n")
        out.write(f"set {args.variable} {{\n")
        for name in sorted(side):
            layer, x, y, width, height = side[name]
            out.write(f"  {{{{{name}}} {layer} {x / units:.3f} {y / units:.3f} {width / units:.3f} {height / units:.3f}}}\n")
        out.write("}\n")
    if args.all:
        print(f"side_pins: {len(side)} pins written to {args.out}")
        return
    west = sum(1 for pin in side.values() if pin[1] - pin[3] / 2 <= die_x0)
    print(f"side_pins: {west} west and {len(side) - west} east pins written to {args.out}")


if __name__ == "__main__":
    main()
