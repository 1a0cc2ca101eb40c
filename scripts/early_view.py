#!/usr/bin/env python3
"""Early partition view with a stated clock latency."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

# Tables of clock arcs that move with the clock inside the block
SHIFTS = {
    "rising_edge": {"cell_rise": 1, "cell_fall": 1},
    "setup_rising": {"rise_constraint": -1, "fall_constraint": -1},
    "hold_rising": {"rise_constraint": 1, "fall_constraint": 1},
    "max_clock_tree_path": {"cell_rise": 1, "cell_fall": 1},
    "min_clock_tree_path": {"cell_rise": 1, "cell_fall": 1},
}


def shift_numbers(line, amount):
    head, _, tail = line.partition("values(")
    if not tail:
        head, tail = "", line
    else:
        head += "values("
    return head + NUMBER.sub(lambda m: f"{float(m.group()) + amount:.3f}", tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placed-stage Liberty view, ideal clock inside")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--latency", type=float, required=True, help="clock pin to sinks, in the view's time unit")
    parser.add_argument("--library-name", help="name of the copy's library")
    parser.add_argument("--clock-pin-cap", type=float, required=True,
                        help="capacitance of the clock pin once the block has its own tree")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # The placed view has no tree inside, so its clock pin carries every register's pin
    # and its arcs start at an ideal clock. Move them by the latency that the routed tree will have.
    output = []
    related = timing_type = table = None
    in_clock_pin = False
    shifted = 0
    for line in lines:
        text = line.strip()
        if args.library_name and re.match(r"library\s*\(", text):
            line = re.sub(r"\(.*\)", f"({args.library_name})", line)
        if re.match(rf'pin\("?{re.escape(args.clock)}"?\)', text):
            in_clock_pin = True
        elif re.match(r"pin\(", text):
            in_clock_pin = False
        if text.startswith("timing()"):
            related = timing_type = table = None
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(\w+)\s*\(", text)
        if match and match.group(1) in SHIFTS.get(timing_type or "", {}):
            table = match.group(1)
        if in_clock_pin and re.match(r"(rise_|fall_)?capacitance\s*:", text):
            line = re.sub(r":\s*[-\d.eE+]+", f": {args.clock_pin_cap:.4f}", line)
        if in_clock_pin and re.match(r"(rise_|fall_)capacitance_range", text):
            line = re.sub(r"\(.*\)", f"({args.clock_pin_cap:.4f}, {args.clock_pin_cap:.4f})", line)
        tree_path = timing_type and timing_type.endswith("clock_tree_path")
        if table and (related == args.clock or tree_path) and ("values" in text or text.startswith('"')):
            sign = SHIFTS[timing_type][table]
            line = shift_numbers(line, sign * args.latency)
            shifted += 1
        if table and text == "}":
            table = None
        output.append(line)

    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"early view: moved {shifted} tables of {args.clock} arcs by {args.latency} into {args.output}")
    return 0 if shifted else 1


if __name__ == "__main__":
    sys.exit(main())
