#!/usr/bin/env python3
"""Threshold voltage shares"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    print(f"vt share: FAIL, {message}")
    sys.exit(1)


def def_masters(path, instances):
    inside = False
    declared = None
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = DEF_COMPONENT.match(line)
            if match:
                instances[match.group(2)] += 1
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if sum(instances.values()) != declared:
        fail(f"{path} declares {declared} components, {sum(instances.values())} were read")


def verilog_masters(path, instances):
    modules = 0
    for line in open(path):
        word = line.split(None, 1)[0] if line.strip() else ""
        if word == "module":
            modules += 1
        if word in VERILOG_WORDS or not line.startswith(" ") or line.startswith("    "):
            continue
        match = VERILOG_INSTANCE.match(line)
        if match:
            instances[match.group(1)] += 1
        elif line.strip() and not line.strip().startswith("//"):
            fail(f"unparsed line in {path}: {line.strip()}")
    if modules != 1:
        fail(f"{path} holds {modules} modules, one was expected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="DEF or Verilog netlist, optionally as FILE:COPIES")
    args = parser.parse_args()

    # Count every standard cell by its threshold
    total = Counter()
    skipped = Counter()
    failed = False
    for entry in args.layouts:
        path, _, copies = entry.partition(":")
        copies = int(copies or 1)
        instances = Counter()
        try:
            if path.endswith(".def"):
                def_masters(path, instances)
            else:
                verilog_masters(path, instances)
        except OSError as error:
            fail(f"can't read {path}: {error}")
        flavours = Counter()
        for master, count in instances.items():
            match = CELL.search(master)
            if not match or PHYSICAL.match(master):
                skipped[master.split("_")[0] if match else master] += count * copies
                continue
            flavours[FLAVOURS[match.group(1)]] += count
        cells = sum(flavours.values())
        if cells == 0:
            fail(f"no standard cells in {path}")
        shares = {flavour: 100.0 * flavours[flavour] / cells for flavour in ("SLVT", "LVT", "RVT")}
        print(f"vt share: {path}: {cells} cells, SLVT {shares['SLVT']:.1f}%, LVT {shares['LVT']:.1f}%, RVT {shares['RVT']:.1f}%")
        if shares["SLVT"] > LIMIT_PCT:
            print(f"vt share: {path}: SLVT {shares['SLVT']:.1f}% is over {LIMIT_PCT:.0f}%")
            failed = True
        for flavour, count in flavours.items():
            total[flavour] += count * copies

    # Report the whole design, each level counted once for every copy
    if len(args.layouts) > 1:
        cells = sum(total.values())
        slvt = 100.0 * total["SLVT"] / cells
        print(f"vt share: design: {cells} cells, SLVT {slvt:.1f}%, LVT {100.0 * total['LVT'] / cells:.1f}%, "
              f"RVT {100.0 * total['RVT'] / cells:.1f}%")
        if slvt > LIMIT_PCT:
            failed = True
    print("vt share: not counted: " + ", ".join(f"{name} {count}" for name, count in sorted(skipped.items())))
    if failed:
        fail(f"SLVT over {LIMIT_PCT:.0f}% of the standard cells")
    print("vt share: PASS")


if __name__ == "__main__":
    main()
