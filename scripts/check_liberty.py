#!/usr/bin/env python3
"""Timing views of one level across corners"""

import argparse
import re
import sys

ORDER = ("ss", "tt", "ff")


class ViewError(Exception):
    pass


def read_view(path):
    """Library name and, for each pin, its timing groups as dicts of their first table values"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ViewError(f"can't read {path}: {error}")
    library = None
    pins = {}
    pin = None
    group = None
    table = None
    depth = 0
    pin_depth = group_depth = None
    for line in lines:
        stripped = line.strip()
        if library is None:
            match = re.match(r"library\s*\((\w+)\)", stripped)
            if match:
                library = match.group(1)
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pins[pin] = []
            pin_depth = depth
        elif pin and stripped.startswith("timing()"):
            group = {"related": None, "type": None, "early": False}
            group_depth = depth
        elif group is not None:
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
            if match:
                group["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                group["type"] = match.group(1)
            if stripped.startswith("sdf_cond"):
                group["early"] = True
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", stripped)
            if match:
                table = match.group(1)
            match = re.match(r'values\("([^",]+)', stripped)
            if match and table and table not in group:
                group[table] = float(match.group(1))
        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            pins[pin].append(group)
            group = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if library is None:
        raise ViewError(f"{path} has no library group")
    return library, pins


def arc(pins, pin, kind, early=False, table="cell_rise"):
    """First table value of a pin's timing group of one type, with the group's clock"""
    for group in pins.get(pin, []):
        if group["type"] == kind and group["early"] == early and table in group:
            return group[table], group["related"] or pin
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clocks", default="clk", help="clock ports, comma separated")
    parser.add_argument("--inputs", default="", help="input ports to show, comma separated")
    parser.add_argument("--outputs", default="", help="output ports to show, comma separated")
    parser.add_argument("views", nargs="+", help="CORNER=FILE for ss, tt and ff")
    args = parser.parse_args()

    views = dict(view.split("=", 1) for view in args.views)
    failures = []
    rows = []
    try:
        if sorted(views) != sorted(ORDER):
            raise ViewError(f"give one view each of {', '.join(ORDER)}, not {', '.join(sorted(views))}")
        figures = {}
        for corner in ORDER:
            library, pins = read_view(views[corner])
            print(f"liberty: {args.cell} {corner}: library {library}, {len(pins)} pins, {views[corner]}")
            if library != f"{args.cell}_{corner}":
                failures.append(f"{views[corner]} holds library {library}, not {args.cell}_{corner}")

            # Clock tree latency of each clock pin, at the smallest input slew of the table
            figure = {}
            for clock in args.clocks.split(","):
                if clock not in pins:
                    raise ViewError(f"{views[corner]} has no pin {clock}")
                for kind in ("min", "max"):
                    figure[f"{clock} {kind}"] = arc(pins, clock, f"{kind}_clock_tree_path")[0]
                    if figure[f"{clock} {kind}"] is None:
                        raise ViewError(f"{views[corner]} gives {clock} no {kind}_clock_tree_path")
                earliest, latest = figure[f"{clock} min"], figure[f"{clock} max"]
                if not 0 < earliest <= latest:
                    failures.append(f"{corner}: {clock} tree path min {earliest} and max {latest} are out of order")
                rows.append((corner, clock, "tree path, min / max", f"{earliest:.1f} / {latest:.1f}"))

            # Setup and hold of the inputs, clock to output of the outputs, at the tables' first point
            for port in filter(None, args.inputs.split(",")):
                setup, clock = arc(pins, port, "setup_rising", table="rise_constraint")
                hold = arc(pins, port, "hold_rising", table="rise_constraint")[0]
                if setup is None or hold is None:
                    raise ViewError(f"{views[corner]} gives input {port} no setup or hold")
                rows.append((corner, port, f"setup / hold to {clock}", f"{setup:.1f} / {hold:.1f}"))
            for port in filter(None, args.outputs.split(",")):
                early = arc(pins, port, "rising_edge", early=True)[0]
                late, clock = arc(pins, port, "rising_edge")
                if early is None or late is None:
                    raise ViewError(f"{views[corner]} gives output {port} no clock-to-output arc")
                figure[port] = late
                rows.append((corner, port, f"{clock} to output, early / late", f"{early:.1f} / {late:.1f}"))
            figures[corner] = figure
    except ViewError as error:
        print(f"liberty: FAIL, {error}")
        sys.exit(1)

    # Show the figures, then hold each delay faster at FF than at TT, and at TT than at SS
    for corner, pin, what, value in rows:
        print(f"liberty: {args.cell} {corner:2} {pin:24} {what:32} {value} ps")
    for name in figures["ss"]:
        ss, tt, ff = (figures[corner][name] for corner in ORDER)
        if not ff < tt < ss:
            failures.append(f"{name}: {ss:.1f} ps at SS, {tt:.1f} at TT and {ff:.1f} at FF are not in order")
    if failures:
        for failure in failures:
            print(f"liberty: FAIL, {failure}")
        sys.exit(1)
    print(f"liberty: {args.cell} PASS, every clock tree path and clock-to-output arc shown is fastest at FF")


if __name__ == "__main__":
    main()
