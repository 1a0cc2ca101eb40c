#!/usr/bin/env python3
"""Bad outline DEF"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--width", type=float, help="die width in um, the east edge and its pins moved")
parser.add_argument("--height", type=float, help="die height in um, the north edge and its pins moved")
parser.add_argument("--east-pin-inset", type=float, help="um by which the first east pin is moved inside")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# Read the die
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"bad_outline: no rectangular DIEAREA in {args.source}")
x0, y0, x1, y1 = (int(v) for v in die.groups())
east, north = x1, y1
if args.width:
    x1 = x0 + round(args.width * dbu)
if args.height:
    y1 = y0 + round(args.height * dbu)
text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;" + text[die.end():]

# Move the signal pins of each moved edge with it, and the first east pin inside when asked
moved = []


def move(match):
    statement = match.group(0)
    if re.search(r"\+ USE (POWER|GROUND)", statement):
        return statement
    place = re.search(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", statement)
    shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not place or not shape:
        return statement
    x, y = int(place.group(2)), int(place.group(3))
    new_x, new_y = x, y
    if x + int(shape.group(3)) == east:
        new_x += x1 - east
        if args.east_pin_inset and not moved:
            new_x -= round(args.east_pin_inset * dbu)
            moved.append(match.group(1))
            print(f"bad_outline: moved {match.group(1)} {args.east_pin_inset:g} um inside the east edge")
    if y + int(shape.group(4)) == north:
        new_y += y1 - north
    if (new_x, new_y) == (x, y):
        return statement
    return statement[:place.start()] + f"{place.group(1)}{new_x} {new_y}{place.group(4)}" + statement[place.end():]


pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not pins:
    sys.exit(f"bad_outline: no PINS section in {args.source}")
section = re.sub(r"- (\S+) \+ NET .*?;", move, pins.group(1), flags=re.S)
text = text[:pins.start(1)] + section + text[pins.end(1):]
if args.east_pin_inset and not moved:
    sys.exit(f"bad_outline: no signal pin on the east edge of {args.source}")

with open(args.target, "w") as handle:
    handle.write(text)
width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
print(f"bad_outline: wrote {args.target}, die {width:.3f} x {height:.3f} um ({width * height:,.1f} um2)")
