#!/usr/bin/env python3
"""Name the stage that added each cell of a layout.

Reads the COMPONENTS section of each stage's DEF, in flow order, and writes one line for each
component of the last DEF: its name, its master and the first stage whose DEF holds it. A cell
already in the first DEF gets that stage's name. Stops on a DEF without a COMPONENTS section or
with a component line that it can't read, and on a stage list of fewer than two DEFs.

usage: cell_stages.py --out FILE STAGE=DEF STAGE=DEF ...
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    """Map each component's name to its master, in the order of the file."""
    found = {}
    inside = False
    seen_section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                seen_section = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"cell_stages: can't read the component line {line.strip()!r} in {path}")
            found[match.group(1).replace("\\", "")] = match.group(2)
    if not seen_section:
        sys.exit(f"cell_stages: {path} has no COMPONENTS section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("stages", nargs="+", metavar="STAGE=DEF")
    args = parser.parse_args()
    if len(args.stages) < 2:
        sys.exit("cell_stages: give at least two stages")
    stages = []
    for entry in args.stages:
        if "=" not in entry:
            sys.exit(f"cell_stages: {entry!r} is not STAGE=DEF")
        name, path = entry.split("=", 1)
        stages.append((name, components(path)))
    last = stages[-1][1]
    with open(args.out, "w") as out:
        out.write("# cell master stage, written by scripts/cell_stages.py\n")
        out.write("# stages " + " ".join(name for name, _ in stages) + "\n")
        counts = {}
        for cell, master in last.items():
            stage = next(name for name, found in stages if cell in found)
            counts[stage] = counts.get(stage, 0) + 1
            out.write(f"{cell} {master} {stage}\n")
    for name, _ in stages:
        print(f"cell_stages: {name} {counts.get(name, 0)} cells first seen")


if __name__ == "__main__":
    main()
