#!/usr/bin/env python3
"""Pin and bump tables of the top"""

import argparse
import math
import re
import sys
import tomllib

EDGES = ("west", "north", "east", "south")


class TableError(Exception):
    pass


def read_pins(path):
    """Die size in um and, for each signal pin, its direction, layer and place"""
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"can't read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise TableError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    pins = {}
    statements = section.group(2).split(";")[:-1]
    if len(statements) != int(section.group(1)):
        raise TableError(f"{path} declares {section.group(1)} pins, {len(statements)} were read")
    for statement in statements:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            raise TableError(f"unparsed pin {statement.strip()[:80]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not direction or not layer or not place:
            raise TableError(f"pin {name.group(1)} has no direction, layer or place")
        x, y = (int(value) / scale for value in place.groups())
        pins[name.group(1)] = (direction.group(1).lower(), layer.group(1), x, y)
    return (left, bottom, right, top), pins


def edge_of(die, x, y):
    """The die edge that a pin lies on, within half a micron"""
    left, bottom, right, top = die
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 0.5:
        raise TableError(f"a pin at ({x}, {y}) lies on no die edge")
    return edge


def pin_rows(die, pins):
    """One row for each bus and edge: direction, layers, bits and span along the edge"""
    groups = {}
    for name, (direction, layer, x, y) in pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        edge = edge_of(die, x, y)
        along = y if edge in ("west", "east") else x
        group = groups.setdefault((edge, base), {"direction": direction, "layers": set(), "places": []})
        group["layers"].add(layer)
        group["places"].append(along)
    rows = []
    for (edge, base), group in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]["places"]))):
        places = sorted(group["places"])
        bits = len(places)
        name = f"``{base}[{bits - 1}:0]``" if bits > 1 else f"``{base}``"
        layers = ", ".join(sorted(group["layers"], key=lambda layer: int(layer[1:])))
        rows.append((name, group["direction"], edge, layers, str(bits), f"{places[0]:.3f}", f"{places[-1]:.3f}"))
    return rows


def setting(path, name):
    match = re.search(rf"^set {name} (\S+)", open(path).read(), re.M)
    if not match:
        raise TableError(f"{path} sets no {name}")
    return float(match.group(1))


def bump_lines(low, high, step, size):
    """Centres of the bump array's lines along one die edge, as the grid stage places them"""
    count = int(math.floor((high - low - size) / step)) + 1
    start = low + (high - low - (count - 1) * step) / 2.0
    return [start + k * step for k in range(count)]


def bump_rows(die, settings, sources):
    """Bumps of each supply, checked against the feed points of the sign-off configuration"""
    left, bottom, right, top = die
    size = setting(settings, "bump_size")
    pitch = setting(settings, "bump_pitch")
    columns = bump_lines(left, right, pitch, size)
    lines = bump_lines(bottom, top, pitch, size)
    bumps = {"VDD": [], "VSS": []}
    for i, x in enumerate(columns):
        for j, y in enumerate(lines):
            bumps["VSS" if (i + j) % 2 else "VDD"].append((x, y))
    try:
        points = tomllib.load(open(sources, "rb"))["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise TableError(f"can't read the feed points of {sources}: {error}")

    # Every feed point must lie in a bump square of its own supply, and every bump must hold one
    rows = []
    for net, places in bumps.items():
        fed = set()
        for layer, x, y in points.get(net, []):
            inside = [place for place in places if abs(x - place[0]) <= size / 2 and abs(y - place[1]) <= size / 2]
            if layer != "M9" or len(inside) != 1:
                raise TableError(f"{net} feed point {layer} ({x}, {y}) lies in no {net} bump square")
            fed.add(inside[0])
        if fed != set(places):
            raise TableError(f"{len(set(places) - fed)} {net} bumps have no feed point in {sources}")
        for y in sorted({y for _, y in places}):
            xs = sorted(x for x, row in places if row == y)
            feeds = [point for point in points.get(net, []) if abs(point[2] - y) <= size / 2]
            rows.append((net, f"{y:.3f}", str(len(xs)), f"{xs[0]:.3f} to {xs[-1]:.3f}, every {2 * pitch:g}",
                         str(len(feeds))))
        print(f"pin table: {net} {len(places)} bumps, {len(points.get(net, []))} feed points")
    return rows, size, pitch, len(columns), len(lines)


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--settings", required=True, help="the top's settings, with the bump grid")
    parser.add_argument("--sources", required=True, help="feed points of the sign-off configuration")
    parser.add_argument("--run", required=True, help="the run that made the layout")
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--bumps-out", required=True)
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
        rows = pin_rows(die, pins)
        bumps, size, pitch, array_columns, array_rows = bump_rows(die, args.settings, args.sources)
    except TableError as error:
        print(f"pin table: FAIL, {error}")
        sys.exit(1)
    left, bottom, right, top = die
    print(f"pin table: die {right - left:.3f} x {top - bottom:.3f} um, {len(pins)} signal pins in {len(rows)} rows")

    generated = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {args.def_file},",
        f"   {args.settings} and {args.sources}. Do not edit.",
        "",
    ]
    lines = generated + [
        f"These tables come from the top's final layout of run {args.run}. "
        f"The die is {right - left:.3f} um wide and {top - bottom:.3f} um tall, with its origin at the south-west "
        "corner. Each signal pin is a rectangle on the die edge, and the abstract gives its exact shape. "
        "The last two columns give the lowest and the highest place of a bus's pins along its edge, in y on "
        "the west and east edges and in x on the north and south edges, and the pins of different buses "
        "interleave within those spans.",
        "",
    ]
    lines += table(("Port", "Direction", "Edge", "Layers", "Bits", "From (um)", "To (um)"), rows)
    with open(args.pins_out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin table: wrote {args.pins_out}")

    lines = generated + [
        f"The supply bumps form one array of {array_columns} columns and {array_rows} rows at a {pitch:g} um pitch, "
        f"in the layout of run {args.run}. VDD and VSS alternate along every row and every column, so each row "
        "holds a supply's bumps at every other column. Each bump is a "
        f"{size:g} um square on M9, centred on the coordinates below, and the last column gives the number of "
        "feed points on the M9 straps under a row's bumps that the sign-off's drop analysis uses.",
        "",
    ]
    lines += table(("Supply", "Row, y (um)", "Bumps", "Columns, x (um)", "Feed points"), bumps)
    with open(args.bumps_out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin table: wrote {args.bumps_out}")

if __name__ == "__main__":
    main()
