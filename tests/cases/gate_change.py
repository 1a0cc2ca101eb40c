#!/usr/bin/env python3
"""Netlist with one gate changed"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()

# Turn the middle two-input AND into an OR, which has the same pins
gates = [number for number, line in enumerate(lines) if re.match(r"^\s*AND2x2_ASAP7_75t_\w+\s", line)]
if not gates:
    print(f"gate change: no AND2x2 in {source}")
    sys.exit(1)
number = gates[len(gates) // 2]
lines[number] = lines[number].replace("AND2x2_", "OR2x2_", 1)
print(f"gate change: {lines[number].split('(')[0].strip()} is now an OR")

with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
