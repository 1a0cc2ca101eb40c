#!/usr/bin/env python3
"""SRAM power in the partition's power report"""

import argparse
import json
import os
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The power report books the switching power of each SRAM's output nets (their wires
# and loads) to the SRAM. That is net power outside the macro, so it is printed but not
# counted against the SRAM's stated power.
OWN_FLOOR_W = 1e-9


def fail(message):
    print(f"sram power: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off folder of the partition")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--mw", type=float, required=True, help="stated power of each SRAM")
    parser.add_argument("--count", type=int, required=True, help="SRAMs in the partition")
    args = parser.parse_args()

    # Read the power of every SRAM instance
    table = os.path.join(args.report, "power", "instances.tsv")
    try:
        lines = open(table).read().splitlines()
    except OSError as error:
        fail(f"can't read {table}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{table}: columns {lines[0].split(chr(9)) if lines else 'none'}, expected {COLUMNS}")
    srams = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{table}:{number}: unparsed line {line}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table}:{number}: unparsed line {line}")
        if fields[1] == args.macro:
            srams.append((fields[0], internal, switching, leakage, total))
    print(f"sram power: {len(lines) - 1} instances read from {table}, {len(srams)} of them {args.macro}")
    if len(srams) != args.count:
        fail(f"{len(srams)} instances of {args.macro}, {args.count} expected")

    # Read the macro figure, which holds each SRAM's own power and the stated power added
    summary = os.path.join(args.report, "report.json")
    try:
        figures = json.load(open(summary))["figures"]
        macro_mw = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"can't read macro_power_mw from {summary}: {error!r}")
    own_mw = sum(sram[4] for sram in srams) * 1e3
    added_mw = macro_mw - own_mw
    print(f"sram power: macro power {macro_mw:.4f} mW, of which {own_mw:.4f} mW from the SRAMs' instances "
          f"and {added_mw:.4f} mW added")

    # Judge every SRAM
    passed = True
    for name, internal, switching, leakage, total in srams:
        counts = args.mw + (internal + leakage) * 1e3
        good = abs(internal) < OWN_FLOOR_W and abs(leakage) < OWN_FLOOR_W
        passed &= good
        print(f"sram power: {name} counts {counts:.4f} mW (internal {internal * 1e3:.4f}, "
              f"leakage {leakage * 1e3:.4f}), output nets {switching * 1e3:.4f} mW, {'pass' if good else 'FAIL'}")
    expected = args.mw * args.count
    if abs(added_mw - expected) > 1e-4:
        print(f"sram power: {added_mw:.4f} mW added for the SRAMs, {expected:.4f} mW expected, FAIL")
        passed = False

    if not passed:
        print("sram power: FAIL")
        sys.exit(1)
    print(f"sram power: PASS, every {args.macro} counts {args.mw} mW")


if __name__ == "__main__":
    main()
