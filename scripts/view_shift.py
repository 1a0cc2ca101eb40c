#!/usr/bin/env python3
"""Compare the top's slack at each partition pin between two sets of partition views

Each input is a file of scripts/view_slack.tcl: a line 'worst<TAB>slack' and a line
'pin<TAB>slack' for each timed partition pin. Both files of a pair must time the same pins.
Prints the worst slack of each and the pins whose slack moved most, and fails on a file that
can't be read, a line that can't be parsed, or pins that differ between the two.
"""

import argparse
import sys


class ShiftError(Exception):
    pass


def read_slacks(path):
    worst = None
    slacks = {}
    try:
        stream = open(path)
    except OSError as error:
        raise ShiftError(f"can't read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                raise ShiftError(f"{path}:{number}: can't parse '{line}'")
            try:
                value = float(fields[1])
            except ValueError:
                raise ShiftError(f"{path}:{number}: '{fields[1]}' is not a slack")
            if fields[0] == "worst":
                worst = value
            else:
                slacks[fields[0]] = value
    if worst is None:
        raise ShiftError(f"{path} gives no worst slack")
    if not slacks:
        raise ShiftError(f"{path} times no partition pin")
    return worst, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", action="append", required=True,
                        help="LABEL=BEFORE,AFTER: slack files with the earlier and the later views")
    parser.add_argument("--count", type=int, default=10, help="pins to list for each pair")
    args = parser.parse_args()
    try:
        for pair in args.pair:
            label, _, files = pair.partition("=")
            before_path, _, after_path = files.partition(",")
            if not label or not before_path or not after_path:
                raise ShiftError(f"--pair {pair} is not LABEL=BEFORE,AFTER")
            worst_before, before = read_slacks(before_path)
            worst_after, after = read_slacks(after_path)
            if set(before) != set(after):
                only = sorted(set(before) ^ set(after))
                raise ShiftError(f"{label}: {len(only)} pins are timed with one set of views only: "
                                 f"{', '.join(only[:5])}")
            print(f"view shift {label}: worst {worst_before:+.1f} ps before, {worst_after:+.1f} ps after, "
                  f"{len(before)} partition pins")
            for name, slacks in (("before", before), ("after", after)):
                pin = min(slacks, key=lambda one: (slacks[one], one))
                print(f"view shift {label}: worst partition pin {name}: {pin} {slacks[pin]:+.1f} ps")
            moved = sorted(before, key=lambda pin: (-abs(after[pin] - before[pin]), pin))
            for pin in moved[:args.count]:
                print(f"view shift {label}: {pin} {before[pin]:+.1f} -> {after[pin]:+.1f} ps "
                      f"({after[pin] - before[pin]:+.1f})")
            lower = sum(1 for pin in before if after[pin] < before[pin])
            print(f"view shift {label}: {lower} pins lost slack, {len(before) - lower} kept or gained it")
    except ShiftError as error:
        print(f"view shift: FAIL, {error}")
        sys.exit(1)
    print("view shift: PASS, every pair read")


if __name__ == "__main__":
    main()
