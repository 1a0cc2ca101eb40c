#!/usr/bin/env python3
"""Floorplan and scan targets"""

import argparse
import glob
import os
import re
import sys


SOURCE_BESIDE = re.compile(
    r"\s*source\s+\[file join \[file dirname \[file normalize \[info script\]\]\] ([\w.]+)\]\s*$")


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
                continue

            # Settings of a derivative start from a file beside them
            if re.match(r"\s*source\b", line):
                beside = SOURCE_BESIDE.match(line)
                if not beside:
                    sys.exit(f"check_floorplan: {path}:{number}: cannot follow {line.strip()}")
                read_settings(os.path.join(os.path.dirname(path), beside.group(1)), settings)
                continue

            if re.match(r"\s*unset\b", line):
                words = line.split()[1:]
                quiet = words[:1] == ["-nocomplain"]
                for name in words[1:] if quiet else words:
                    if name not in settings and not quiet:
                        sys.exit(f"check_floorplan: {path}:{number}: unset of {name}, which is not set")
                    settings.pop(name, None)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if section == "COMPONENTS" and words[0] == "-":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS" and words[0] == "-":
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        box = None
        if place and shape:
            x, y = int(place.group(2)), int(place.group(3))
            box = (x + int(shape.group(1)), y + int(shape.group(2)), x + int(shape.group(3)), y + int(shape.group(4)))
        design["pins"][words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "box": box,
        }
    elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
        numbers = [int(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for n in n]
        design["blockages"].append({"soft": "+ SOFT" in statement, "rect": numbers[:4]})
    elif section == "NETS" and words[0] == "-":
        body = statement.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", body)


class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check_outline(checks, design, aspect, die_max):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    problems = []
    limits = []
    if aspect:
        ratio = width / height
        limits.append(f"aspect {ratio:.3f}, target {aspect[0]:g} to {aspect[1]:g}")
        if not aspect[0] <= ratio <= aspect[1]:
            problems.append(f"aspect {ratio:.3f} outside {aspect[0]:g} to {aspect[1]:g}")
    if die_max:
        limits.append(f"slot {die_max[0]:g} x {die_max[1]:g} um")
        if x1 - x0 > round(die_max[0] * dbu):
            problems.append(f"{width - die_max[0]:.3f} um wider than the slot")
        if y1 - y0 > round(die_max[1] * dbu):
            problems.append(f"{height - die_max[1]:.3f} um taller than the slot")
    checks.report("outline", not problems, f"die {width:.3f} x {height:.3f} um ({width * height:,.1f} um2), "
                  + ", ".join(problems or limits))


def core_box(design):
    boxes = []
    for row in design["rows"]:
        site = row[2]
        x, y = int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x = int(row[11])
        boxes.append((x, y, x + count_x * step_x, y + count_y))
    x0 = min(b[0] for b in boxes)
    y0 = min(b[1] for b in boxes)
    x1 = max(b[2] for b in boxes)
    top_row = max(boxes, key=lambda b: b[1])
    return x0, y0, x1, top_row[1], site


def check_utilization(checks, floorplan, sizes, settings, row_height):
    dbu = floorplan["dbu"]
    x0, y0, x1, top, _ = core_box(floorplan)
    y1 = top + row_height * dbu
    core = (x1 - x0) * (y1 - y0) / dbu / dbu
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values())
    target = float(settings["core_utilization"])
    utilization = area / core
    checks.report("utilization", abs(utilization - target) <= 0.01,
                  f"{100 * utilization:.1f}% of a {core:.0f} um2 core at the floorplan, target {100 * target:.0f}%")


def macro_boxes(design, sizes, master):
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] == master or (master is None and component["master"] in sizes):
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            dbu = design["dbu"]
            boxes[name] = (component["x"], component["y"],
                           component["x"] + round(width * dbu), component["y"] + round(height * dbu))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_srams(checks, design, sizes, settings, row_height):
    dbu = design["dbu"]
    srams = macro_boxes(design, sizes, settings["sram_master"])
    ordered = sorted(srams, key=lambda name: srams[name][0])
    orients = [design["components"][name]["orient"] for name in ordered]
    _, _, _, top, _ = core_box(design)
    core_top = max(top + row_height * dbu, max(box[3] for box in srams.values()))
    flush = all(core_top - srams[name][3] <= 0.048 * dbu for name in ordered)
    pairs = len(ordered) == 4 and all(srams[ordered[i]][2] == srams[ordered[i + 1]][0] for i in (0, 2))
    checks.report("macro orientation", orients == ["N", "FN", "N", "FN"] and pairs and flush,
                  f"{len(ordered)} SRAMs west to east {' '.join(orients)}, back-to-back pairs {pairs}, "
                  f"flush with the north core edge {flush}")

    halo = round(float(settings["sram_halo"]) * dbu)
    hard = [b["rect"] for b in design["blockages"] if not b["soft"]]
    soft = [b["rect"] for b in design["blockages"] if b["soft"]]
    problems = []
    for name, box in srams.items():
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3])
        if not any(r[0] <= keepout[0] and r[1] <= keepout[1] and r[2] >= keepout[2] and r[3] >= keepout[3]
                   for r in hard):
            problems.append(f"{name} has no hard halo")
        pin_side = box[0] - halo if design["components"][name]["orient"] == "N" else box[2] + halo
        if not any(r[0] == pin_side or r[2] == pin_side for r in soft):
            problems.append(f"{name} has no hold-buffer zone on its pin edge")
        for row in design["rows"]:
            row_box = (int(row[3]), int(row[4]), int(row[3]) + int(row[7]) * int(row[11]),
                       int(row[4]) + round(row_height * dbu))
            if overlaps(row_box, keepout):
                problems.append(f"row {row[1]} runs into the halo of {name}")
                break
        for cell, component in design["components"].items():
            if cell in srams or component["x"] is None:
                continue
            width, height = sizes[component["master"]]
            cell_box = (component["x"], component["y"], component["x"] + round(width * dbu),
                        component["y"] + round(height * dbu))
            if overlaps(cell_box, keepout):
                problems.append(f"{cell} lies in the halo of {name}")
                break
    checks.report("SRAM keep-outs", not problems, "; ".join(problems) or
                  f"hard halo of {settings['sram_halo']} um and a hold-buffer zone on every pin edge")


def check_pins(checks, design, settings):
    dbu = design["dbu"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    layer = settings["pin_layer"]
    bad = [name for name, pin in signals.items() if pin["layers"] != [layer] or pin["box"][1] != design["die"][1]]
    clock_x = signals["clk"]["x"]
    xs = [pin["x"] for pin in signals.values()]
    centre = (min(xs) + max(xs)) / 2
    centred = abs(centre - clock_x) <= 2 * 0.048 * dbu * int(settings["pin_spacing_tracks"])
    checks.report("pin sides", not bad and centred,
                  f"{len(signals) - len(bad)} of {len(signals)} signal pins on the south edge on {layer}"
                  + (f", off: {' '.join(sorted(bad)[:5])}" if bad else "")
                  + f", span centred on clk {centred}")


def check_top_pins(checks, design, settings):
    dbu = design["dbu"]
    die = design["die"]
    sides = {}
    for side in ("west", "east", "north", "south"):
        for pattern in settings[f"{side}_pins"].split():
            sides[pattern] = side
    bad = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        expected = next((side for pattern, side in sides.items() if re.fullmatch(pattern.replace("*", ".*"), base)), None)
        box = pin["box"]
        actual = {die[0]: "west"}.get(box[0]) or {die[2]: "east"}.get(box[2]) or \
            {die[1]: "south"}.get(box[1]) or {die[3]: "north"}.get(box[3])
        if expected != actual:
            bad.append(f"{name} on {actual or 'no edge'}, wants {expected}")
        elif actual in ("north", "south") and pin["layers"] != [settings["bus_pin_layer"]]:
            bad.append(f"{name} on {pin['layers']}")
    aligned = 0
    for name, pin in design["pins"].items():
        if name.startswith("l2_north_"):
            partner = design["pins"].get(name.replace("l2_north_", "l2_south_"))
            if partner and partner["x"] == pin["x"]:
                aligned += 1
    north = sum(1 for name in design["pins"] if name.startswith("l2_north_"))
    checks.report("pin sides", not bad and aligned == north,
                  f"{len(design['pins']) - len(bad)} pins on their sides, {aligned} of {north} pass-through bits "
                  "with north and south pin on one x" + (f", off: {'; '.join(bad[:5])}" if bad else ""))


def check_partitions(checks, design, sizes, settings):
    dbu = design["dbu"]
    boxes = macro_boxes(design, sizes, settings["partition_master"])
    middle = (design["die"][1] + design["die"][3]) / 2
    wrong = [name for name, box in boxes.items()
             if design["components"][name]["orient"] != ("N" if box[1] > middle else "FS")]
    channel = float(settings["channel_limit"]) * dbu
    gaps = []
    for row in (True, False):
        members = sorted((box for box in boxes.values() if (box[1] > middle) == row), key=lambda b: b[0])
        edges = [design["die"][0]] + [v for box in members for v in (box[0], box[2])] + [design["die"][2]]
        gaps += [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
        gaps.append(design["die"][3] - members[0][3] if row else members[0][1] - design["die"][1])
    widest = max(gaps) / dbu
    checks.report("macro orientation", len(boxes) == 8 and not wrong and widest <= float(settings["channel_limit"]),
                  f"{len(boxes)} partitions, north row N and south row FS" +
                  (f", wrong: {' '.join(wrong)}" if wrong else "") + f", widest channel {widest:.2f} um")


def check_chains(checks, design, settings):
    nets = design["nets"]
    pin_net = {}
    inst_pins = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                inst_pins.setdefault(inst, {})[pin] = net
    masters = {name: c["master"] for name, c in design["components"].items()}

    # Scan ports may be gated by the scan mode, which can reach the gates through buffers
    mode_nets = set()
    queue = [pin_net.get(settings.get("scan_mode_port", "scan_mode"))]
    while queue:
        net = queue.pop()
        if net is None or net in mode_nets:
            continue
        mode_nets.add(net)
        for inst, pin in nets.get(net, []):
            if pin == "A" and masters.get(inst, "").startswith("BUF"):
                queue.append(inst_pins[inst].get("Y"))

    # Follow a net through repair buffers and inverters to the next SI pin or to the scan output
    def next_link(net, end):
        queue = [net]
        visited = set()
        while queue:
            net = queue.pop(0)
            if net == end:
                return "end"
            visited.add(net)
            for inst, pin in nets.get(net, []):
                if pin == "SI":
                    return inst
            for inst, pin in nets.get(net, []):
                master = masters.get(inst, "")
                passes = pin == "A" and re.match(r"(BUF|INV|HB)", master)
                other = {"A": "B", "B": "A"}.get(pin)
                gated = (other and master.startswith("AND2")
                         and inst_pins[inst].get(other) in mode_nets)
                if passes or gated:
                    output = inst_pins[inst].get("Y")
                    if output and output not in visited:
                        queue.append(output)
        return None

    domains = settings["scan_domains"].replace("{", " ").replace("}", " ").split()
    ports = []
    for index in range(0, len(domains), 3):
        ports += range(int(domains[index + 1]), int(domains[index + 2]) + 1)
    limit = int(settings["scan_chain_limit"])
    flops = {name for name, master in masters.items() if master.startswith("SDF")}
    seen = set()
    lengths = []
    problems = []
    for index in ports:
        net = pin_net.get(f"{settings['scan_in_port']}[{index}]")
        end = pin_net.get(f"{settings['scan_out_port']}[{index}]")
        length = 0
        while True:
            link = next_link(net, end)
            if link == "end":
                break
            if link is None or link in seen:
                problems.append(f"chain {index} breaks after {length} flops")
                break
            seen.add(link)
            length += 1
            net = inst_pins[link].get("QN")
        lengths.append(length)
        if length > limit:
            problems.append(f"chain {index} has {length} flops")
    if flops - seen:
        problems.append(f"{len(flops - seen)} scan flops on no chain")
    checks.report("scan chains", not problems,
                  f"{len(ports)} chains of {min(lengths)} to {max(lengths)} flops, limit {limit}"
                  + (f", {'; '.join(problems[:5])}" if problems else ""))


def check_layers(checks, design, settings, expected):
    layers = settings["signal_layers"]
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer in pin["layers"]}
    low, high = [int(v[1:]) for v in expected.split("-")]
    inside = all(low <= int(layer[1:]) <= high for layer in pin_layers)
    checks.report("routing layers", layers == expected and inside,
                  f"signals on {layers}, pins on {' '.join(sorted(pin_layers))}, target {expected}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("partition", "resolver"), required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of each macro")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--aspect", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="bounds of the die's width over its height")
    parser.add_argument("--die-max", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="largest die, in um")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(glob.glob(os.path.join(args.kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + args.lef)
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
    print(f"check_floorplan: {args.level}, reading {args.placed}")
    placed = read_def(args.placed)
    checks = Checks()
    if args.aspect or args.die_max:
        check_outline(checks, placed, args.aspect, args.die_max)

    if args.level == "partition":
        check_utilization(checks, read_def(args.floorplan), sizes, settings, row_height)
        check_srams(checks, placed, sizes, settings, row_height)
        check_pins(checks, placed, settings)
        check_layers(checks, placed, settings, "M1-M5")
    else:
        check_partitions(checks, placed, sizes, settings)
        check_top_pins(checks, placed, settings)
        check_layers(checks, placed, settings, "M2-M7")
    check_chains(checks, placed, settings)

    print(f"check_floorplan: {checks.failures} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
