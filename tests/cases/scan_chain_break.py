#!/usr/bin/env python3
"""Broken scan chain"""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*SDF\w+\s+(\S+)\s*\(")
SCAN_IN = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["cut", "swap"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    # Find the line of every scan flop's SI pin
    lines = open(args.netlist).read().splitlines()
    pins = []
    flop = None
    for number, line in enumerate(lines):
        match = FLOP.match(line)
        if match:
            flop = match.group(1)
        if flop and SCAN_IN.search(line):
            pins.append((number, flop))
            flop = None
    if len(pins) < 100:
        print(f"scan chain break: only {len(pins)} scan flops in {args.netlist}")
        sys.exit(1)

    # Cut one link, or swap the links into two flops far apart
    first, first_flop = pins[len(pins) // 3]
    if args.mode == "cut":
        lines[first] = SCAN_IN.sub(".SI(1'b0)", lines[first])
        print(f"scan chain break: cut the link into {first_flop}")
    else:
        second, second_flop = pins[2 * len(pins) // 3]
        first_net = SCAN_IN.search(lines[first]).group(1)
        second_net = SCAN_IN.search(lines[second]).group(1)
        lines[first] = SCAN_IN.sub(f".SI({second_net})", lines[first])
        lines[second] = SCAN_IN.sub(f".SI({first_net})", lines[second])
        print(f"scan chain break: swapped the links into {first_flop} and {second_flop}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
