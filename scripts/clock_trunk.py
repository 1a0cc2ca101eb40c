#!/usr/bin/env python3
"""Shape of a top's clock tree: a trunk along the spine with one tap per partition column

Reads a top's DEF and its partition's LEF, and traces the clock from its port through the
repeaters (buffers and inverters) to every partition's clock pin. The partitions form columns
(equal x) in two rows around the spine, the band between the rows. It fails where:

- the DEF lacks a section that it needs, the clock port or a partition, or a line of a section
  can't be read;
- a partition's clock pin is not reached from the port through repeaters alone;
- a column's partitions are fed by more than one net, or by a net that also feeds another
  column's partition (one tap per column);
- a column's tap lies outside the column's x span or outside the spine;
- a repeater between the port and a tap lies outside the spine (the trunk runs along it).

It reports each column's tap, its place, its depth from the port and the top's own clock sinks
that it feeds, and how many of the top's sinks hang from a column's tap (not judged).
"""

import argparse
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"clock trunk: FAIL, {message}")
    sys.exit(1)


def read_lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
        elif inside and words[:2] == ["END", macro]:
            break
    fail(f"{path} gives no SIZE for macro {macro}")


def statements(lines):
    """Join a section's lines into statements that end with ';'"""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        fail(f"a statement does not end: {' '.join(text)[:80]}")


def read_def(path):
    units = None
    components = {}
    nets = {}
    pins = {}
    section = None
    body = []
    declared = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
                body = []
            continue
        if words[:2] == ["END", section]:
            for statement in statements(body):
                if section == "COMPONENTS":
                    match = COMPONENT.match(statement)
                    if not match:
                        fail(f"unread component: {statement[:80]}")
                    place = PLACEMENT.search(statement)
                    components[match.group(1)] = (match.group(2), place and (
                        int(place.group(2)), int(place.group(3))))
                elif section == "NETS":
                    if not statement.startswith("- "):
                        fail(f"unread net: {statement[:80]}")
                    head = statement.split(" + ")[0].rstrip(" ;")
                    name = head.split()[1]
                    nets[name] = CONNECTION.findall(head[len("- " + name):])
                elif section == "PINS":
                    if not statement.startswith("- "):
                        fail(f"unread pin: {statement[:80]}")
                    words = statement.split()
                    net = words[words.index("NET") + 1] if "NET" in words else None
                    pins[words[1]] = net
            found = {"COMPONENTS": len(components), "NETS": len(nets), "PINS": len(pins)}[section]
            if found != declared[section]:
                fail(f"{section} declares {declared[section]} and holds {found}")
            section = None
            continue
        body.append(line)
    for needed in ("COMPONENTS", "NETS", "PINS"):
        if needed not in declared:
            fail(f"{path} has no {needed} section")
    if units is None:
        fail(f"{path} gives no distance units")
    return units, components, nets, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--lef", required=True, help="the partition's LEF")
    parser.add_argument("--macro", default="partition", help="the partition's cell name")
    parser.add_argument("--clock", default="clk", help="clock port of the top and of the partition")
    args = parser.parse_args()

    width, height = read_lef_size(args.lef, args.macro)
    units, components, nets, pins = read_def(args.def_path)
    um = lambda value: value / units

    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    root = pins.get(args.clock)
    if root is None or root not in nets:
        fail(f"no net on the clock port {args.clock}")

    partitions = sorted(name for name, (master, _) in components.items() if master == args.macro)
    if len(partitions) < 2:
        fail(f"{len(partitions)} instances of {args.macro}")
    for name in partitions:
        if components[name][1] is None:
            fail(f"{name} is not placed")
    xs = sorted({components[name][1][0] for name in partitions})
    ys = sorted({components[name][1][1] for name in partitions})
    if len(ys) != 2:
        fail(f"the partitions lie in {len(ys)} rows, not two")
    spine = (um(ys[0]) + height, um(ys[1]))
    if spine[1] <= spine[0]:
        fail(f"the rows overlap: no spine between {spine[0]:.3f} and {spine[1]:.3f} um")
    columns = {x: [name for name in partitions if components[name][1][0] == x] for x in xs}
    print(f"clock trunk: {len(partitions)} partitions in {len(columns)} columns of two rows; "
          f"spine from y {spine[0]:.3f} to {spine[1]:.3f} um")

    # Trace the tree from the port: each net's driver chain back to the port
    parent = {root: None}
    depth = {root: 0}
    driver = {root: "PIN " + args.clock}
    order = [root]
    for net in order:
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = components.get(instance, ("", None))[0]
            if not REPEATER.match(master) or pin != "A":
                continue
            out = net_of.get((instance, "Y"))
            if out is None or out in parent:
                continue
            parent[out] = net
            depth[out] = depth[net] + 1
            driver[out] = instance
            order.append(out)

    def sinks(net):
        return [(i, p) for i, p in nets[net] if i != "PIN" and not (i == driver[net])]

    failures = []
    taps = {}
    for x, members in columns.items():
        feeding = {net_of.get((name, args.clock)) for name in members}
        for name in members:
            if net_of.get((name, args.clock)) not in parent:
                failures.append(f"{name}/{args.clock} is not reached from {args.clock} through repeaters")
        if len(feeding) != 1:
            failures.append(f"column at x {um(x):.3f} um is fed by {len(feeding)} nets: {sorted(map(str, feeding))}")
            continue
        tap = feeding.pop()
        if tap not in parent:
            continue
        others = [i for i, p in nets[tap] if components.get(i, ("",))[0] == args.macro and i not in members]
        if others:
            failures.append(f"the tap net {tap} of the column at x {um(x):.3f} um also feeds {others}")
        taps[x] = tap
        name = driver[tap]
        if not name in components or components[name][1] is None:
            failures.append(f"column at x {um(x):.3f} um is fed straight from the port")
            continue
        tx, ty = (um(value) for value in components[name][1])
        inside = um(x) <= tx <= um(x) + width and spine[0] <= ty <= spine[1]
        if not inside:
            failures.append(f"tap {name} at ({tx:.3f}, {ty:.3f}) lies outside the column "
                            f"x {um(x):.3f} to {um(x) + width:.3f} um or the spine")
        top_sinks = [i for i, p in sinks(tap) if components.get(i, ("",))[0] != args.macro]
        print(f"clock trunk: column x {um(x):.3f} to {um(x) + width:.3f} um: tap {name} at "
              f"({tx:.3f}, {ty:.3f}), {depth[tap]} repeaters from the port, feeds {', '.join(members)} "
              f"and {len(top_sinks)} other pins")

    trunk = set()
    for tap in taps.values():
        net = parent[tap]
        while net is not None:
            trunk.add(driver[net] if net != root else None)
            net = parent[net]
    trunk.discard(None)
    trunk |= {driver[tap] for tap in taps.values()}
    for name in sorted(trunk):
        place = components[name][1]
        tx, ty = um(place[0]), um(place[1])
        if not spine[0] <= ty <= spine[1]:
            failures.append(f"trunk repeater {name} at ({tx:.3f}, {ty:.3f}) lies outside the spine")
    if trunk:
        placed = [tuple(um(v) for v in components[name][1]) for name in trunk]
        print(f"clock trunk: {len(trunk)} repeaters from the port to the taps, x "
              f"{min(p[0] for p in placed):.3f} to {max(p[0] for p in placed):.3f} um, y "
              f"{min(p[1] for p in placed):.3f} to {max(p[1] for p in placed):.3f} um")

    # The top's own clock sinks: every pin of the tree that is not a repeater's input or a
    # partition's clock pin (clock gates count as sinks here)
    top_sinks = 0
    on_taps = 0
    for net in order:
        for instance, pin in sinks(net):
            master = components.get(instance, ("", None))[0]
            if master == args.macro or (REPEATER.match(master) and pin == "A"):
                continue
            top_sinks += 1
            on_taps += net in taps.values()
    print(f"clock trunk: {top_sinks} top clock sinks (clock gates counted as sinks), {on_taps} of them "
          f"on a column's tap (reported, not judged)")

    for message in failures:
        print(f"clock trunk: {message}")
    if failures:
        fail(f"{len(failures)} faults")
    print("clock trunk: PASS")


if __name__ == "__main__":
    main()
