#!/usr/bin/env python3
"""Static drop across both levels"""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_inputs import Layout, LayoutError, add_top_drop, level_drops, read_report, read_voltages  # noqa: E402

RAILS = ("VDD", "VSS")
SHOWN = 5


def fail(message):
    print(f"ir check: FAIL, {message}")
    sys.exit(1)


def supply_volts(folder, default):
    """The supply that the level's drop figures were taken against"""
    report = read_report(os.path.join(folder, "report.json"))
    figures = report.get("figures", {})
    if "ir_drop_mv" in figures and "ir_drop_pct" in figures and figures["ir_drop_pct"] > 0:
        volts = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
        if abs(volts - default) > 0.005 * default:
            fail(f"{folder}: its drop figures imply a {volts:.3f} V supply, not {default} V")
    return default


def judge(title, items, limit, scale=1.0, count=None):
    """Print the worst items and give whether they pass"""
    ranked = sorted(items, key=lambda item: item[1], reverse=True)
    if not ranked:
        fail(f"{title}: nothing to judge")
    worst = ranked[0][1] * scale
    verdict = "pass" if worst <= limit else "FAIL"
    shown = f" x {scale}" if scale != 1.0 else ""
    print(f"ir check: {title}{shown}: {worst:.3f}% against {limit}% over {count or len(ranked)} items, {verdict}")
    for name, percent, detail in ranked[:SHOWN]:
        print(f"ir check:     {percent * scale:.3f}%  {name}  {detail}")
    return worst <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--resolver", required=True, help="sign-off folder of the top")
    parser.add_argument("--block", default="partition", help="master of the hardened partition")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner in volts")
    parser.add_argument("--margin", type=float, default=12.0, help="channel around a partition in um")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--clock-limit", type=float, required=True)
    parser.add_argument("--partition-clock-limit", type=float, required=True)
    parser.add_argument("--resolver-limit", type=float, required=True)
    parser.add_argument("--partition-limit", type=float, required=True)
    args = parser.parse_args()

    try:
        # Read both layouts
        partition = Layout(os.path.join(args.partition, "layout", "final.def"))
        resolver = Layout(os.path.join(args.resolver, "layout", "final.def"))
        supply = supply_volts(args.partition, args.supply)
        supply_volts(args.resolver, args.supply)
        copies = resolver.instances_of(args.block)
        if not copies:
            fail(f"the top places no {args.block}")
        width, height = partition.size()
        print(f"ir check: {len(copies)} copies of {args.block} ({width} x {height} um), supply {supply} V")
        print(f"ir check: clock cells: {len(partition.clock_cells)} in {args.block} "
              f"on {partition.clock_nets} clock nets, {len(resolver.clock_cells)} in the top "
              f"on {resolver.clock_nets}")
        if not partition.clock_cells or not resolver.clock_cells:
            fail("a level has no cell on a clock net")

        print(f"ir check: leaving out {len(partition.physical())} tap, fill and decap cells in {args.block} "
              f"and {len(resolver.physical())} in the top")

        passed = True
        for rail in RAILS:
            print(f"ir check: {rail}")
            block_rows = read_voltages(os.path.join(args.partition, "ir", f"{rail}.voltage.csv"), rail)
            top_rows = read_voltages(os.path.join(args.resolver, "ir", f"{rail}.voltage.csv"), rail)
            block, top, pins = level_drops(partition, resolver, block_rows, top_rows, rail, supply, copies)
            missing = partition.clock_cells - block.keys()
            if missing:
                fail(f"{rail}: {len(missing)} partition clock cells have no voltage, first {sorted(missing)[0]}")

            # Compare each copy's pin points with the top's cells around its outline
            worst_around = {}
            for instance, (_, x0, y0, orient) in sorted(copies.items()):
                across, up = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
                left, bottom = x0 / resolver.units, y0 / resolver.units
                around = [item[0] for item in top.values()
                          if left - args.margin <= item[1] <= left + across + args.margin
                          and bottom - args.margin <= item[2] <= bottom + up + args.margin]
                x, y, drop = max(pins[instance], key=lambda pin: pin[2])
                points = f"{len(pins[instance])}, worst {drop:.3f}% at ({x:.2f}, {y:.2f})"
                worst_around[instance] = max(around) if around else 0.0
                nearby = f"{max(around):.3f}%" if around else "none"
                print(f"ir check: {rail} {instance}: pin points {points}; "
                      f"top cells within {args.margin} um of its outline up to {nearby}")

            missing = resolver.clock_cells - top.keys()
            if missing:
                fail(f"{rail}: {len(missing)} top clock cells have no voltage, first {sorted(missing)[0]}")

            # Own shares of each level
            at = "at ({:.2f}, {:.2f})"
            passed &= judge(f"{rail} top cells, own drop",
                            [(name, item[0], at.format(*item[1:])) for name, item in top.items()],
                            args.resolver_limit)
            passed &= judge(f"{rail} partition cells, own drop",
                            [(name, item[0], at.format(*item[1:])) for name, item in block.items()],
                            args.partition_limit)
            passed &= judge(f"{rail} partition clock buffers, own drop",
                            [(name, block[name][0], at.format(*block[name][1:])) for name in partition.clock_cells],
                            args.partition_clock_limit)

            # Add the top's drop at the nearest pin point of each copy
            names, own, placed_copies = add_top_drop(partition, resolver, block, pins, copies)
            clock = numpy.array([name in partition.clock_cells for name in names])
            cells = []
            buffers = []
            for instance, _, top_drop, points in placed_copies:
                total = own + top_drop
                for index in numpy.argsort(-total)[:SHOWN]:
                    detail = (f"own {own[index]:.3f}% + top {top_drop[index]:.3f}% at pin point "
                              + "({:.2f}, {:.2f})".format(*points[index]))
                    cells.append((f"{instance}/{names[index]}", total[index], detail))
                clocked = numpy.flatnonzero(clock)
                for index in clocked[numpy.argsort(-total[clocked])][:SHOWN]:
                    detail = (f"own {own[index]:.3f}% + top {top_drop[index]:.3f}% at pin point "
                              + "({:.2f}, {:.2f})".format(*points[index]))
                    buffers.append((f"{instance}/{names[index]}", total[index], detail))
            passed &= judge(f"{rail} partition cells, top and own", cells, args.limit, args.scale,
                            len(names) * len(copies))
            passed &= judge(f"{rail} partition clock buffers, top and own", buffers, args.clock_limit, args.scale,
                            int(clock.sum()) * len(copies))
            # Bound the sum with the worst top cell around each copy, which is not judged
            bound = max(block[name][0] for name in partition.clock_cells) + max(worst_around.values())
            print(f"ir check: {rail} partition clock buffers, own worst with the top's worst cell around a copy "
                  f"x {args.scale}: {bound * args.scale:.3f}% (a bound, not judged)")
            passed &= judge(f"{rail} top cells", [(name, item[0], at.format(*item[1:])) for name, item in top.items()],
                            args.limit, args.scale)
            passed &= judge(f"{rail} top clock buffers",
                            [(name, top[name][0], at.format(*top[name][1:])) for name in resolver.clock_cells],
                            args.clock_limit, args.scale)
    except LayoutError as error:
        fail(str(error))

    if not passed:
        print("ir check: FAIL")
        sys.exit(1)
    print("ir check: PASS")


if __name__ == "__main__":
    main()
