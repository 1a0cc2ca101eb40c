#!/usr/bin/env python3
"""Netlist copy for a comparison"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.netlist).read().splitlines()
    kept = []
    physical = 0
    demoted = set()
    header = None
    for line in lines:
        # Drop cells without logic, which no library describes
        if PHYSICAL.match(line):
            physical += 1
            continue

        # Take removed ports out of the module's port list
        if line.startswith("module "):
            header = ""
        if header is not None:
            header += line
            if ");" not in line:
                continue
            name, ports = re.match(r"module\s+(\S+)\s*\((.*)\)\s*;", header).groups()
            ports = [port.strip() for port in ports.split(",") if port.strip() not in args.remove_port]
            kept.append(f"module {name} (" + ",\n    ".join(ports) + ");")
            header = None
            continue

        # Keep a removed output as an internal wire, so that its drivers stay
        match = re.match(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
        if match and match.group(2) in args.remove_port:
            line = f" wire {match.group(1) or ''}{match.group(2)};"
            demoted.add(match.group(2))
        kept.append(line)

    missing = set(args.remove_port) - demoted
    if missing:
        print(f"strip netlist: FAIL, no output {', '.join(sorted(missing))} in {args.netlist}")
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write("\n".join(kept) + "\n")
    print(f"strip netlist: {args.out}, {physical} physical cells dropped, {', '.join(sorted(demoted))} made internal")


if __name__ == "__main__":
    main()
