#!/usr/bin/env python3
"""Static drop hot spots"""

import argparse
import json
import math
import os
import re
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_inputs import (Layout, LayoutError, read_report, read_voltages, statements,  # noqa: E402
                         transform, unescape)

RAILS = ("VDD", "VSS")
SHOWN = 4
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                  r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
VIA = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+0\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z]\S*)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TRACKS = re.compile(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;")
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
INDEX = re.compile(r"(\[\d+\])+$")
GENERATED = re.compile(r"^(_\d+_|net\d+|clknet_|.*\$)")


class HotspotError(Exception):
    pass


def say(message):
    print(f"hotspots: {message}", flush=True)


def percent(rail, volts, supply):
    return 100.0 * ((supply - volts) if rail == "VDD" else volts) / supply


class Design:
    """A level's layout, supply wires, nets and power"""

    def __init__(self, folder, supply):
        self.folder = folder
        self.supply = supply
        say(f"reading {folder}/layout/final.def")
        self.layout = Layout(os.path.join(folder, "layout", "final.def"))
        self.units = self.layout.units
        self.physical = self.layout.physical()
        self.wires = []
        self.vias = []
        self.sites = 0
        self.tracks = []
        self.nets_of = {}
        self.clock_nets = set()
        self.read_wires_and_nets()
        self.power = self.read_power()

    def place(self, name):
        _, x, y, _ = self.layout.components[name]
        return x / self.units, y / self.units

    def read_wires_and_nets(self):
        """Supply wires, routing tracks and the nets on each instance"""
        path = self.layout.path
        section = None
        body = {"SPECIALNETS": [], "NETS": []}
        with open(path) as lines:
            for line in lines:
                stripped = line.strip()
                if section is None:
                    match = TRACKS.match(stripped)
                    row = ROW.match(stripped)
                    if row:
                        self.sites += int(row.group(1)) * int(row.group(2))
                    if match:
                        axis, start, count, step, layers = match.groups()
                        for layer in layers.split():
                            self.tracks.append((axis, int(start), int(count), int(step), layer))
                    elif stripped.split(" ")[0] in body:
                        section = stripped.split()[0]
                elif stripped == f"END {section}":
                    section = None
                else:
                    body[section].append(line)
        if not body["SPECIALNETS"]:
            raise HotspotError(f"{path} has no supply wires")
        for statement in statements(body["SPECIALNETS"]):
            net = statement.split()[1]
            pieces = len(re.findall(r"\b(?:ROUTED|NEW)\s", statement))
            if pieces != len(VIA.findall(statement)) + len(WIRE.findall(statement)):
                raise HotspotError(f"{path}: unparsed supply wiring of {net}")
            for layer, x, y, via in VIA.findall(statement):
                self.vias.append((net, via, int(x), int(y)))
            for layer, width, x0, y0, x1, y1 in WIRE.findall(statement):
                if int(width) == 0:
                    continue
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                self.wires.append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
        if not self.wires:
            raise HotspotError(f"{path}: no supply wire was read")
        for statement in statements(body["NETS"]):
            head = statement.split("+", 1)[0]
            net = unescape(head.split()[1])
            if re.search(r"\+\s*USE\s+CLOCK\b", statement):
                self.clock_nets.add(net)
            for instance, _ in CONNECTION.findall(head):
                if instance != "PIN":
                    self.nets_of.setdefault(unescape(instance), []).append(net)

    def read_power(self):
        path = os.path.join(self.folder, "power", "instances.tsv")
        power = {}
        try:
            lines = open(path)
        except OSError as error:
            raise HotspotError(f"can't read {path}: {error}")
        header = next(lines, "").rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise HotspotError(f"{path}: columns {header}")
        column = header.index("total_w")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[unescape(fields[0])] = float(fields[column])
            except (IndexError, ValueError):
                raise HotspotError(f"{path}:{number}: unparsed line {line.strip()}")
        if not power:
            raise HotspotError(f"{path} lists no instance")
        return power

    def drops(self):
        """Each instance's drop per rail in percent, and each rail's worst over all terminals"""
        drops = {}
        worst = {}
        self.points = {}
        for rail in RAILS:
            rows = read_voltages(os.path.join(self.folder, "ir", f"{rail}.voltage.csv"), rail)
            for name, x, y, volts in rows:
                value = percent(rail, volts, self.supply)
                entry = drops.setdefault(name, {})
                if value > entry.get(rail, -1.0):
                    entry[rail] = value
                    self.points.setdefault(name, {})[rail] = (x, y)
                if rail not in worst or value > worst[rail][0]:
                    worst[rail] = (value, name, x, y)
            say(f"{rail}: {len(rows)} terminals, worst {worst[rail][0]:.3f}% at {worst[rail][1]} "
                f"({worst[rail][2]:.2f}, {worst[rail][3]:.2f})")
        missing = [name for name in self.layout.components if name not in self.physical
                   and any(rail not in drops.get(name, {}) for rail in RAILS)]
        if missing:
            raise HotspotError(f"{len(missing)} instances lack a voltage on a rail, first {missing[0]}")
        return drops, worst


def clusters(points, link):
    """Group points that lie within link um of one another"""
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    cells = {}
    for index, (x, y) in enumerate(points):
        cells.setdefault((int(x // link), int(y // link)), []).append(index)
    for (column, line), members in cells.items():
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in cells.get((column + dx, line + dy), []):
                    for index in members:
                        if other < index and math.dist(points[index], points[other]) <= link:
                            parent[root(index)] = root(other)
    groups = {}
    for index in range(len(points)):
        groups.setdefault(root(index), []).append(index)
    return list(groups.values())


def trimmed(values, share):
    """The values left when the given share is cut off each end"""
    values = sorted(values)
    cut = int(len(values) * share)
    return values[cut:len(values) - cut] or values


def overlap(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


def bus(name):
    """A register or net name without its bit indices and cell suffix"""
    return INDEX.sub("", name.split("$")[0])


def ranked(counts, shown=SHOWN):
    return [f"{name} ({count})" for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0]))[:shown]]


class Finder:
    def __init__(self, args):
        self.args = args
        self.design = Design(args.signoff, args.supply)
        self.drops, self.worst = self.design.drops()
        self.layout = self.design.layout
        self.blocks = set(self.layout.instances_of(args.block))
        self.placed = {name: self.design.place(name) for name in self.layout.components
                       if name not in self.design.physical and name not in self.blocks}
        self.block_worst = self.read_block(args.partition) if args.partition else None
        self.sources = self.read_sources(args.sources) if args.sources else {}
        self.top = self.read_top(args.top) if args.top else None

    def read_sources(self, path):
        try:
            table = tomllib.load(open(path, "rb"))
        except (OSError, ValueError) as error:
            raise HotspotError(f"can't read {path}: {error}")
        sources = {rail: [(x, y) for _, x, y in table.get("power", {}).get("sources", {}).get(rail, [])]
                   for rail in RAILS}
        for rail in RAILS:
            if not sources[rail]:
                raise HotspotError(f"{path} gives no {rail} feed point")
        return sources

    def read_block(self, folder):
        """The block's worst own drop of each rail, over its cells that draw current"""
        say(f"reading the {self.args.block}'s own drop from {folder}")
        block = Layout(os.path.join(folder, "layout", "final.def"))
        physical = block.physical()
        worst = {}
        for rail in RAILS:
            rows = read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail)
            worst[rail] = max((percent(rail, volts, self.args.supply), name) for name, _, _, volts in rows
                              if name not in physical)
        return worst

    def read_top(self, folder):
        """The top's drop at each copy's pin points, with each copy's place"""
        say(f"reading the top's drop at each {self.args.block} from {folder}")
        top = Layout(os.path.join(folder, "layout", "final.def"))
        copies = top.instances_of(self.args.block)
        if not copies:
            raise HotspotError(f"the top in {folder} places no {self.args.block}")
        pins = {rail: {} for rail in RAILS}
        for rail in RAILS:
            for name, x, y, volts in read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail):
                if name in copies:
                    pins[rail].setdefault(name, []).append((x, y, percent(rail, volts, self.args.supply)))
            for name in copies:
                if name not in pins[rail]:
                    raise HotspotError(f"{rail}: the top's file has no pin point of {name}")
        return {"layout": top, "copies": copies, "pins": pins}

    def summed(self, names, rail):
        """Worst of own drop and the top's at the nearest pin point, over every copy"""
        if self.top is None:
            return None
        width, height = self.layout.size()
        origin = numpy.array([self.layout.die[0], self.layout.die[1]]) / self.units
        local = numpy.array([self.placed[name] for name in names]) - origin
        own = numpy.array([self.drops[name].get(rail, 0.0) for name in names])
        best = (-1.0, None, None, 0.0)
        units = self.top["layout"].units
        for copy, (_, x0, y0, orient) in sorted(self.top["copies"].items()):
            placed = numpy.array([transform(x, y, width, height, orient) for x, y in local])
            placed += numpy.array([x0 / units, y0 / units])
            points = numpy.array([pin[:2] for pin in self.top["pins"][rail][copy]])
            values = numpy.array([pin[2] for pin in self.top["pins"][rail][copy]])
            distance = ((placed[:, None, :] - points[None, :, :]) ** 2).sum(axis=2)
            total = own + values[distance.argmin(axis=1)]
            index = int(total.argmax())
            if total[index] > best[0]:
                best = (float(total[index]), copy, names[index], float(values[distance.argmin(axis=1)][index]))
        return {"percent": best[0], "scaled": best[0] * self.args.scale, "copy": best[1],
                "instance": best[2], "top": best[3]}

    @property
    def units(self):
        return self.layout.units

    def inside(self, box):
        return [name for name, (x, y) in self.placed.items()
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    def hot_regions(self):
        """Separate regions of cells at or above the threshold share of each rail's worst drop"""
        found = []
        for rail in RAILS:
            limit = self.args.threshold * self.worst[rail][0]
            hot = [name for name in self.placed if self.drops[name].get(rail, 0.0) >= limit]
            groups = clusters([self.placed[name] for name in hot], self.args.link)
            say(f"{rail}: {len(hot)} cells at or above {limit:.3f}% in {len(groups)} regions")
            for group in groups:
                names = [hot[index] for index in group]
                xs = [self.placed[name][0] for name in names]
                ys = [self.placed[name][1] for name in names]
                found.append({"rails": [rail], "hot": names, "box": [min(xs), min(ys), max(xs), max(ys)]})

        # Join the regions of the two rails that share ground
        joined = []
        for region in sorted(found, key=lambda item: (item["box"][0], item["box"][1])):
            for other in joined:
                if overlap(other["box"], region["box"]):
                    other["rails"] = sorted(set(other["rails"]) | set(region["rails"]))
                    other["hot"] = sorted(set(other["hot"]) | set(region["hot"]))
                    other["box"] = [min(other["box"][0], region["box"][0]), min(other["box"][1], region["box"][1]),
                                    max(other["box"][2], region["box"][2]), max(other["box"][3], region["box"][3])]
                    break
            else:
                joined.append(region)
        for region in joined:
            region["kind"] = "hot spot"

        # Each block's current enters the top at the one pin point that its voltage row gives
        for name in sorted(self.blocks):
            rails = [rail for rail in RAILS
                     if self.drops[name].get(rail, 0.0) >= self.args.threshold * self.worst[rail][0]]
            if rails:
                rail = max(rails, key=lambda item: self.drops[name][item])
                x, y = self.design.points[name][rail]
                joined.append({"kind": "pin point", "title": f"pin point of {name}", "rails": rails,
                               "hot": [name], "only": [name], "box": [x, y, x, y]})
        return joined

    def named_areas(self):
        """The areas named on the command line, one a group of the pattern"""
        areas = []
        for spec in self.args.area:
            title, pattern = spec.split("=", 1)
            groups = {}
            for name in self.placed:
                match = re.match(pattern, name)
                if match and name not in self.blocks:
                    groups.setdefault(match.group(1) if match.groups() else "", []).append(name)
            if not groups:
                raise HotspotError(f"no instance matches the area {title} ({pattern})")
            for key in sorted(groups, key=lambda item: (len(item), item)):
                names = groups[key]
                xs = trimmed([self.placed[name][0] for name in names], self.args.trim)
                ys = trimmed([self.placed[name][1] for name in names], self.args.trim)
                areas.append({"kind": "area", "title": f"{title} {key}".strip(), "hot": [],
                              "box": [min(xs), min(ys), max(xs), max(ys)], "rails": list(RAILS)})
        for spec in self.args.areas_from:
            path, label = spec.rsplit(":", 1)
            try:
                earlier = json.load(open(path))["regions"]
            except (OSError, ValueError, KeyError) as error:
                raise HotspotError(f"can't read the regions of {path}: {error}")
            # Named areas are found again under their own titles, so only the hot spots come over
            for region in earlier:
                if region["kind"] == "area":
                    continue
                areas.append({"kind": "area", "title": f"{label} {region['name']}", "hot": [],
                              "box": list(region["box"]), "rails": list(RAILS),
                              "only": list(region.get("blocks", [])) or None,
                              "extra": [name for name in region.get("macros", []) if name in self.placed]})
        for spec in self.args.clock_area:
            title, master = spec.split("=", 1)
            macros = sorted(self.layout.instances_of(master))
            if not macros:
                raise HotspotError(f"no instance of {master} for the area {title}")
            for macro in macros:
                drivers = [name for net in self.design.nets_of.get(macro, []) if net in self.design.clock_nets
                           for name in self.nets_of_net(net) if name in self.layout.clock_cells]
                if not drivers:
                    raise HotspotError(f"no clock buffer drives {macro}")
                near = [name for name in self.layout.clock_cells if name in self.placed and
                        min(math.dist(self.placed[name], self.placed[driver]) for driver in drivers)
                        <= self.args.clock_radius]
                xs = [self.placed[name][0] for name in near]
                ys = [self.placed[name][1] for name in near]
                areas.append({"kind": "area", "title": f"{title} {macro}", "hot": [], "only": sorted(near) + [macro],
                              "box": [min(xs), min(ys), max(xs), max(ys)], "rails": list(RAILS)})
        return areas

    def nets_of_net(self, net):
        if not hasattr(self, "members"):
            self.members = {}
            for name, nets in self.design.nets_of.items():
                for other in nets:
                    if other in self.design.clock_nets:
                        self.members.setdefault(other, []).append(name)
        return self.members.get(net, [])

    def describe(self, region):
        margin = self.args.margin
        box = region["box"]
        grown = [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]
        cells = region.get("only") or sorted(set(self.inside(grown)) | set(region.get("extra", [])))
        if not cells:
            raise HotspotError(f"region at {box} holds no cell")
        region["cells"] = sorted(cells)
        region["timed_box"] = grown

        # Worst drop of each rail, own and summed with the top's
        region["worst"] = {}
        region["summed"] = {}
        for rail in RAILS:
            name = max(cells, key=lambda item: self.drops[item].get(rail, 0.0))
            x, y = self.placed[name] if name in self.placed else self.design.points[name][rail]
            master = self.layout.components[name][0]
            region["worst"][rail] = {"percent": self.drops[name].get(rail, 0.0), "instance": name,
                                     "master": master, "x": x, "y": y,
                                     "share": self.drops[name].get(rail, 0.0) / self.worst[rail][0]}
            standard = [item for item in cells if item not in self.blocks]
            if self.top is not None and standard:
                region["summed"][rail] = self.summed(standard, rail)
            elif name in self.blocks and self.block_worst:
                below, inner = self.block_worst[rail]
                total = self.drops[name].get(rail, 0.0) + below
                region["summed"][rail] = {"percent": total, "scaled": total * self.args.scale, "copy": name,
                                          "instance": f"{name}/{inner}", "top": self.drops[name].get(rail, 0.0)}
            else:
                region["summed"][rail] = {"percent": self.drops[name].get(rail, 0.0),
                                          "scaled": self.drops[name].get(rail, 0.0) * self.args.scale,
                                          "copy": None, "instance": name, "top": 0.0}

        # Current of the cells there, against the level's cell average
        standard = [item for item in cells if item not in self.blocks]
        watts = sum(self.design.power.get(item, 0.0) for item in standard)
        area = max((box[2] - box[0] + 2 * margin) * (box[3] - box[1] + 2 * margin), 1.0)
        region["power_mw"] = watts * 1e3
        region["current_ma"] = watts / self.args.supply * 1e3
        region["density"] = (watts / area) / self.level_density if self.level_density else 0.0
        region["largest"] = [f"{item} {self.layout.components[item][0]} {self.design.power.get(item, 0.0) * 1e6:.1f} uW"
                             for item in sorted(standard, key=lambda item: -self.design.power.get(item, 0.0))[:3]]
        region["clock_cells"] = sum(1 for item in cells if item in self.layout.clock_cells)
        region["registers"] = ranked(self.count(bus(item) for item in cells
                                                if REGISTER.match(self.layout.components[item][0])))
        nets = {net for item in cells for net in self.design.nets_of.get(item, [])}
        region["nets"] = len(nets)
        region["clock_nets"] = len(nets & self.design.clock_nets)
        region["buses"] = ranked(self.count(bus(net) for net in nets if not GENERATED.match(net)))
        region["hot_cells"] = [f"{item} {self.layout.components[item][0]}"
                               for item in sorted(region["hot"], key=lambda item: -max(self.drops[item].values()))
                               [:SHOWN]]
        region["feed"] = {rail: self.feed(rail, region["worst"][rail]) for rail in RAILS}
        return region

    @staticmethod
    def count(items):
        counts = {}
        for item in items:
            counts[item] = counts.get(item, 0) + 1
        return counts

    def feed(self, rail, worst):
        """The supply path from a cell: its rail, the nearest strap on the rail, and the pin or bump"""
        name = worst["instance"]
        if name in self.blocks:
            return {"text": f"the top's pin point of {name}, where the block's current enters"}
        x, y = worst["x"], worst["y"]
        units = self.units
        rails = [wire for wire in self.design.wires if wire[0] == rail and wire[1] in ("M1", "M2")
                 and wire[4] == wire[6] and abs(wire[4] / units - y) <= 0.30
                 and min(wire[3], wire[5]) / units <= x <= max(wire[3], wire[5]) / units]
        if not rails:
            return {"text": f"no {rail} rail found under the cell"}
        segment = min(rails, key=lambda wire: abs(wire[4] / units - y - 0.135))
        left, right = sorted((segment[3] / units, segment[5] / units))
        level = segment[4] / units
        straps = sorted({wire[3] / units for wire in self.design.wires
                         if wire[0] == rail and wire[1] == self.args.feed and wire[3] == wire[5]
                         and left <= wire[3] / units <= right
                         and min(wire[4], wire[6]) / units <= level <= max(wire[4], wire[6]) / units})
        west = [strap for strap in straps if strap <= x]
        east = [strap for strap in straps if strap > x]
        sides = []
        if west:
            sides.append(f"{x - west[-1]:.1f} um west")
        if east:
            sides.append(f"{east[0] - x:.1f} um east")
        text = (f"{rail} rail from {left:.1f} to {right:.1f} um, {self.args.feed} strap "
                + (" and ".join(sides) if sides else "none on this rail"))
        distances = ([x - west[-1]] if west else []) + ([east[0] - x] if east else [])
        result = {"text": text, "rail_um": min(distances) if distances else None, "rail_span": [left, right],
                  "one_side": len(sides) < 2}
        if self.args.pins:
            pins = [wire[4] / units for wire in self.design.wires
                    if wire[0] == rail and wire[1] == self.args.pins and wire[4] == wire[6]]
            if pins:
                distance = min(abs(level - pin) for pin in pins)
                result["pin_um"] = distance
                result["text"] += f", {self.args.pins} pin strap {distance:.1f} um away"
        if self.sources:
            distance = min(math.dist((x, y), point) for point in self.sources[rail])
            result["bump_um"] = distance
            result["text"] += f", nearest bump feed point {distance:.1f} um away"
        return result

    def run(self):
        cells = [name for name in self.placed if name not in self.blocks]
        watts = sum(self.design.power.get(name, 0.0) for name in cells)
        width, height = self.layout.size()
        self.level_density = watts / (width * height)
        regions = self.hot_regions() + self.named_areas()
        for index, region in enumerate(regions, 1):
            region["name"] = f"{self.args.prefix}{index}"
            self.describe(region)
            say(f"{region['name']} {region.get('title', region['kind'])}: box "
                + "({:.1f}, {:.1f}) to ({:.1f}, {:.1f})".format(*region["box"])
                + f", {len(region['cells'])} cells, worst VDD {region['worst']['VDD']['percent']:.3f}%"
                + f" VSS {region['worst']['VSS']['percent']:.3f}%")
        return regions


def find(args):
    finder = Finder(args)
    regions = finder.run()
    os.makedirs(args.out, exist_ok=True)
    report = read_report(os.path.join(args.signoff, "report.json"))
    figures = report.get("figures", {})
    level = {"level": args.level, "signoff": args.signoff, "threshold": args.threshold, "scale": args.scale,
             "link_um": args.link, "margin_um": args.margin, "feed": args.feed,
             "worst": {rail: {"percent": finder.worst[rail][0], "instance": finder.worst[rail][1],
                              "x": finder.worst[rail][2], "y": finder.worst[rail][3]} for rail in RAILS},
             "figures": {key: value for key, value in figures.items()
                         if key.startswith(("setup_slack", "hold_slack", "ir_drop", "power_mw"))},
             "slack": slack_items(report)}
    with open(os.path.join(args.out, "regions.txt"), "w") as listing:
        for region in regions:
            for name in region["cells"]:
                listing.write(f"{region['name']} {name}\n")
    for region in regions:
        region["blocks"] = [name for name in region["cells"] if name in finder.blocks]
        region["macros"] = [name for name in region["cells"]
                            if "_ASAP7_" not in finder.layout.components[name][0] and name not in finder.blocks]
        region["cell_count"] = len(region.pop("cells"))
        region.pop("only", None)
        region.pop("extra", None)
        region["hot_count"] = len(region.pop("hot"))
    with open(os.path.join(args.out, "regions.json"), "w") as output:
        json.dump({"level": level, "regions": regions}, output, indent=1)
    say(f"wrote {len(regions)} regions to {args.out}/regions.json and regions.txt")


def slack_items(report):
    """Each slack item of the sign-off report, in ns"""
    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        match = re.match(r"(-?[0-9.]+) ns", item.get("text", ""))
        if match:
            items[item["name"]] = float(match.group(1))
    if not items:
        raise HotspotError("the sign-off report has no slack items")
    return items


def read_timing(path):
    """Worst slack of each region and check, over paths that end, start or pass there"""
    timing = {}
    try:
        lines = open(path)
    except OSError as error:
        raise HotspotError(f"can't read {path}: {error}")
    header = next(lines, "").rstrip("\n").split("\t")
    if header != ["region", "check", "paths", "slack_ps", "startpoint", "endpoint"]:
        raise HotspotError(f"{path}: columns {header}")
    for number, line in enumerate(lines, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise HotspotError(f"{path}:{number}: unparsed line {line.strip()}")
        region, check, paths, slack, start, end = fields
        entry = timing.setdefault(region, {})
        if slack == "none":
            continue
        try:
            value = float(slack)
        except ValueError:
            raise HotspotError(f"{path}:{number}: unparsed slack {slack}")
        # Paths that only pass through a region are kept apart from those that start or end there
        key = f"{check}_through" if paths == "through" else check
        if key not in entry or value < entry[key][0]:
            entry[key] = (value, start, end, paths)
    if "level" not in timing:
        raise HotspotError(f"{path} has no level figures")
    return timing


def table_rows(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines + [""]


def literal(text):
    return f"``{text}``" if text and text != "-" else "none"


def slack(timing, region, check):
    entry = timing.get(region, {}).get(check)
    if entry is None:
        return "no path"
    return f"{entry[0]:+.1f}"


def table(args):
    try:
        data = json.load(open(args.regions))
    except (OSError, ValueError) as error:
        raise HotspotError(f"can't read {args.regions}: {error}")
    level = data["level"]
    regions = data["regions"]
    timings = {}
    for spec in args.timing:
        corner, path = spec.split("=", 1)
        timings[corner] = read_timing(path)
        for region in regions:
            if region["name"] not in timings[corner]:
                raise HotspotError(f"{path} has no path of region {region['name']}")

    # Hold the session's level figures against sign-off's own
    checks = []
    for corner, timing in timings.items():
        for check in ("setup", "output_setup", "hold", "output_hold"):
            item = level["slack"].get(f"{check}/func/{corner}")
            if item is None:
                raise HotspotError(f"the sign-off report has no {check} slack at {corner}")
            if check not in timing["level"]:
                raise HotspotError(f"the session gives no {check} slack at {corner}")
            session = timing["level"][check][0]
            tns = timing["level"].get(f"{check}_tns", ("",))[0]
            checks.append((corner, check.replace("_", " "), item * 1000.0, session, tns))
            say(f"{corner} {check}: session {session:.1f} ps, sign-off {item * 1000.0:.1f} ps")
            if check in ("setup", "hold") and abs(session - item * 1000.0) > args.tolerance:
                raise HotspotError(f"{corner} {check}: the session reads {session:.1f} ps where sign-off reads "
                                   f"{item * 1000.0:.1f} ps, more than {args.tolerance} ps apart")

    scale = level["scale"]
    lines = [f".. Generated by scripts/hotspots.py (make hotspots) from {level['signoff']}, run {args.run}.",
             "   Do not edit: make hotspots writes it again.", ""]
    worst = level["worst"]
    lines.append(f"Run {args.run}, {level['level']}: worst own drop {worst['VDD']['percent']:.3f}% on VDD at "
                 f"``{worst['VDD']['instance']}`` and {worst['VSS']['percent']:.3f}% on VSS at "
                 f"``{worst['VSS']['instance']}``. A hot spot is a separate region of cells at "
                 f"{level['threshold'] * 100:.0f}% of its rail's worst or more, with cells within "
                 f"{level['link_um']:g} um of one another joined. Its cells are those within "
                 f"{level['margin_um']:g} um of that box.")
    lines.append("")

    # Place and drop
    rows = []
    for region in regions:
        title = region.get("title") or ", ".join(region["rails"]) + " hot spot"
        summed = max(region["summed"].values(), key=lambda item: item["scaled"])
        under = f" in ``{summed['copy']}``" if summed.get("copy") else ""
        rows.append([region["name"], title,
                     "({:.1f}, {:.1f}) to ({:.1f}, {:.1f})".format(*region["box"]),
                     f"{region['cell_count']}",
                     f"{region['worst']['VDD']['percent']:.3f} ({region['worst']['VDD']['share'] * 100:.0f}%)",
                     f"{region['worst']['VSS']['percent']:.3f} ({region['worst']['VSS']['share'] * 100:.0f}%)",
                     f"{summed['scaled']:.3f}{under}"])
    lines += table_rows(["Region", "What", "Box (um)", "Cells", "VDD drop % (of worst)",
                         "VSS drop % (of worst)", f"Summed x {scale:g} %"], rows, [6, 18, 20, 6, 12, 12, 14])

    # Cells, nets and cause
    rows = []
    for region in regions:
        rail = max(region["worst"], key=lambda item: region["worst"][item]["share"])
        worst_cell = region["worst"][rail]
        rows.append([region["name"],
                     f"``{worst_cell['instance']}`` ({worst_cell['master']}) at "
                     f"({worst_cell['x']:.2f}, {worst_cell['y']:.2f})",
                     f"{region['current_ma']:.3f} mA, {region['density']:.1f}x the level's mean density, "
                     f"{region['clock_cells']} clock cells",
                     f"{rail}: {region['feed'][rail]['text']}",
                     ", ".join(literal(item) for item in region["registers"]) or "none",
                     f"{region['nets']} nets, {region['clock_nets']} clock; "
                     + (", ".join(literal(item) for item in region["buses"]) or "no named net")])
    lines += table_rows(["Region", "Worst cell", "Current there", "Supply path", "Registers", "Nets"],
                        rows, [6, 18, 14, 24, 20, 18])

    # Timing of the paths that end, start or pass there
    rows = []
    for region in regions:
        row = [region["name"]]
        for corner in timings:
            for check in ("setup", "hold"):
                row.append(slack(timings[corner], region["name"], check))
        first = next(iter(timings))
        row.append(slack(timings[first], region["name"], "setup_through"))
        worst_path = timings[first][region["name"]].get("setup")
        row.append(f"{literal(worst_path[1])} to {literal(worst_path[2])}" if worst_path else "no path")
        rows.append(row)
    header = ["Region"] + [f"{check.capitalize()} {corner} ps" for corner in timings for check in ("setup", "hold")] + \
        [f"Setup {next(iter(timings))} ps, passing through", f"Worst setup path from or to it at {next(iter(timings))}"]
    lines += table_rows(header, rows, [6] + [8] * (2 * len(timings)) + [8, 30])

    # Whole level
    rows = [[corner, check, f"{figure:+.1f}", f"{session:+.1f}", f"{tns}" if tns != "" else "n/a"]
            for corner, check, figure, session, tns in checks]
    lines += table_rows(["Corner", "Check", "Sign-off WNS ps", "Session WNS ps", "Session TNS ps"], rows,
                        [10, 10, 14, 14, 14])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(lines))
    say(f"wrote {args.out}")


def load_run(folder):
    """A run's regions and their timing at each corner"""
    try:
        data = json.load(open(os.path.join(folder, "regions.json")))
    except (OSError, ValueError) as error:
        raise HotspotError(f"can't read {folder}/regions.json: {error}")
    timings = {corner: read_timing(os.path.join(folder, f"timing_{corner}.tsv")) for corner in ("SS", "FF")}
    return data, timings


def figures(region, timings):
    """Drop and slack of one region as table text"""
    summed = max(region["summed"].values(), key=lambda item: item["scaled"])
    return [f"{region['worst']['VDD']['percent']:.3f}", f"{region['worst']['VSS']['percent']:.3f}",
            f"{summed['scaled']:.3f}"] + [slack(timings[corner], region["name"], check)
                                          for corner in ("SS", "FF") for check in ("setup", "hold")] + \
        [slack(timings["SS"], region["name"], "setup_through")]


def compare(args):
    before, before_timing = load_run(args.before)
    after, after_timing = load_run(args.after)
    titled = {region.get("title"): region for region in after["regions"]}
    lines = [f".. Generated by scripts/hotspots.py compare from {args.before} ({args.before_run}) and "
             f"{args.after} ({args.after_run}).", "   Do not edit: run the comparison again.", ""]
    rows = []
    for region in before["regions"]:
        match = titled.get(region["title"]) if region["kind"] == "area" else \
            titled.get(f"{args.before_run} {region['name']}")
        if match is None:
            raise HotspotError(f"{args.after} has no area for {region['name']} of {args.before_run}: "
                               f"find it with --areas-from")
        title = region.get("title") or ", ".join(region["rails"]) + " hot spot"
        old = figures(region, before_timing)
        new = figures(match, after_timing)
        rows.append([region["name"], title, "({:.1f}, {:.1f})".format(*region["box"][:2])]
                    + [f"{first} / {second}" for first, second in zip(old, new)])

    lines += table_rows(["Region", "What", "At (um)", "VDD drop %", "VSS drop %",
                         f"Summed x {before['level']['scale']:g} %", "Setup SS ps", "Hold SS ps", "Setup FF ps",
                         "Hold FF ps", "Setup SS ps, passing through"],
                        rows, [5, 14, 10, 9, 9, 9, 9, 9, 9, 9, 9])
    # Whole level, slack from sign-off and totals from the session
    rows = []
    for data, timing, run in ((before, before_timing, args.before_run), (after, after_timing, args.after_run)):
        worst = data["level"]["worst"]
        items = data["level"]["slack"]
        row = [run, f"{worst['VDD']['percent']:.3f}", f"{worst['VSS']['percent']:.3f}"]
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                row.append(f"{items[f'{check}/func/{corner}'] * 1000.0:+.1f}")
                row.append(f"{timing[corner]['level'][f'{check}_tns'][0]:.1f}")
        rows.append(row)
    lines += table_rows(["Run", "Worst VDD %", "Worst VSS %", "WNS SS ps", "TNS SS ps", "Hold SS ps",
                         "Hold TNS SS ps", "WNS FF ps", "TNS FF ps", "Hold FF ps", "Hold TNS FF ps"],
                        rows, [8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8])
    lines.append(f"Each cell gives {args.before_run} / {args.after_run}. A hot spot is measured again in the same box, "
                 "a named area by its own cells in each run. "
                 "Setup and hold count the paths that start or end in the box, the last column those that only "
                 "pass through it.")
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(lines))
    say(f"wrote {args.out}")


def worst_of(timing, region, checks):
    """The worst of a region's paths over the given kinds, as (slack, startpoint, endpoint)"""
    entries = [timing.get(region, {}).get(check) for check in checks]
    entries = [entry for entry in entries if entry is not None]
    return min(entries, key=lambda entry: entry[0]) if entries else None


def areas(args):
    """Named areas of one run beside the same areas of another, each summed with its own top run"""
    runs = []
    for folder, run, top in ((args.before, args.before_run, args.before_top), (args.after, args.after_run, args.after_top)):
        data, timing = load_run(folder)
        chosen = {region["title"]: region for region in data["regions"]
                  if region["kind"] == "area" and re.fullmatch(args.title, region["title"])}
        if not chosen:
            raise HotspotError(f"{folder} has no area titled {args.title}")
        runs.append((data, timing, run, top, chosen))
        say(f"{run}: {len(chosen)} areas titled {args.title} in {folder}")

    # The same areas in both runs, at the same boxes
    first, second = runs[0][4], runs[1][4]
    if sorted(first) != sorted(second):
        raise HotspotError(f"the runs name different areas: {sorted(first)} and {sorted(second)}")
    for title in first:
        moved = max(abs(old - new) for old, new in zip(first[title]["box"], second[title]["box"]))
        if moved > args.box_tolerance:
            raise HotspotError(f"{title} lies at {first[title]['box']} in {runs[0][2]} and at "
                               f"{second[title]['box']} in {runs[1][2]}, {moved:.3f} um apart")
        say(f"{title}: the same box in both runs, within {moved:.3f} um")

    # Drop and timing of each area in each run
    lines = [f".. Generated by scripts/hotspots.py areas from {args.before} ({args.before_run}) and {args.after} "
             f"({args.after_run}).", "   Do not edit: run the comparison again.", ""]
    rows = []
    paths = []
    for title in sorted(first, key=lambda item: (len(item), item)):
        for data, timing, run, top, chosen in runs:
            region = chosen[title]
            summed = max(region["summed"].items(), key=lambda item: item[1]["scaled"])
            setup = worst_of(timing["SS"], region["name"], ("setup", "setup_through"))
            hold = worst_of(timing["FF"], region["name"], ("hold", "hold_through"))
            rows.append([title, f"{run}, top {top}", f"{region['cell_count']:,}",
                         f"{region['worst']['VDD']['percent']:.3f}", f"{region['worst']['VSS']['percent']:.3f}",
                         f"{summed[1]['scaled']:.3f} {summed[0]} in ``{summed[1]['copy']}``",
                         f"{setup[0]:+.1f}" if setup else "no path", f"{hold[0]:+.1f}" if hold else "no path"])
            paths.append([title, run] + [f"{literal(entry[1])} to {literal(entry[2])}" if entry else "no path"
                                         for entry in (setup, hold)])
            say(f"{title} {run}: VDD {region['worst']['VDD']['percent']:.3f}%, VSS "
                f"{region['worst']['VSS']['percent']:.3f}%, summed {summed[1]['scaled']:.3f}%, setup SS "
                + (f"{setup[0]:+.1f}" if setup else "none") + " ps, hold FF " + (f"{hold[0]:+.1f}" if hold else "none")
                + " ps")
    scale = runs[0][0]["level"]["scale"]
    lines += table_rows(["Region", "Run", "Cells", "Own VDD drop %", "Own VSS drop %", f"Summed x {scale:g} %",
                         "Setup SS ps", "Hold FF ps"], rows, [10, 12, 6, 8, 8, 16, 8, 8])
    lines += table_rows(["Region", "Run", "Worst setup path at SS", "Worst hold path at FF"], paths, [10, 6, 42, 42])

    # Whole level, from sign-off
    rows = []
    for data, timing, run, top, chosen in runs:
        worst = data["level"]["worst"]
        items = data["level"]["slack"]
        rows.append([run, f"{worst['VDD']['percent']:.3f}", f"{worst['VSS']['percent']:.3f}",
                     f"{items['setup/func/SS'] * 1000.0:+.1f}", f"{items['hold/func/FF'] * 1000.0:+.1f}"])
    lines += table_rows(["Run", "Worst own VDD %", "Worst own VSS %", "Setup SS ps", "Hold FF ps"], rows,
                        [8, 10, 10, 10, 10])
    lines.append(f"Each area is the box of its registers, the same in both runs, and its cells are those within "
                 f"{runs[0][0]['level']['margin_um']:g} um of it in each run. The summed drop adds the top's drop of "
                 f"the run named beside each row and gives the worse rail and the copy where it peaks. Setup and hold "
                 "are those of the worst path that starts, ends or passes through the area. The level's figures "
                 "are the sign-off report's.")
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(lines))
    say(f"wrote {args.out}")


def strap_key(wire):
    return wire[:7]


def grid(args):
    """What the supply grid of one run holds beyond another's: straps, the tracks under them, vias and sites"""
    before = Design(args.before, args.supply)
    after = Design(args.after, args.supply)
    units = after.units
    lines = [f".. Generated by scripts/hotspots.py grid from {args.before} ({args.before_run}) and "
             f"{args.after} ({args.after_run}).", "   Do not edit: run the comparison again.", ""]
    def taken(design, layer):
        """Shapes of a layer, their length, and the length of its tracks that they cover"""
        shapes = {strap_key(wire) for wire in design.wires if wire[1] == layer}
        length = sum(abs(wire[5] - wire[3]) + abs(wire[6] - wire[4]) for wire in shapes) / units
        covered = 0.0
        for wire in shapes:
            upright = wire[3] == wire[5]
            centre = wire[3] if upright else wire[4]
            span = abs(wire[6] - wire[4]) if upright else abs(wire[5] - wire[3])
            for axis, start, count, step, track_layer in design.tracks:
                if track_layer != layer or (axis == "X") != upright:
                    continue
                reach = wire[2] / 2 + step / 2
                first = max(0, math.ceil((centre - reach - start) / step))
                last = min(count - 1, math.floor((centre + reach - start) / step))
                covered += max(0, last - first + 1) * span / units
                break
        return len(shapes), length, covered

    # Count each layer's supply shapes and the track length under them in both runs
    rows = []
    for layer in sorted({wire[1] for wire in before.wires + after.wires}, key=lambda name: (len(name), name)):
        old = taken(before, layer)
        new = taken(after, layer)
        if old == new:
            continue
        rows.append([layer, f"{old[0]} / {new[0]}", f"{old[1]:.1f} / {new[1]:.1f}", f"{old[2]:.1f} / {new[2]:.1f}",
                     f"{new[2] - old[2]:+.1f}"])
    lines += table_rows(["Layer", "Supply shapes", "Shape length um", "Track length under them um",
                         "Track length taken um"], rows, [10, 14, 18, 20, 14])

    def count(vias):
        counts = {}
        for _, name, _, _ in vias:
            counts[name] = counts.get(name, 0) + 1
        return counts
    old_vias = count(before.vias)
    new_vias = count(after.vias)
    rows = [[literal(name), f"{old_vias.get(name, 0)}", f"{new_vias.get(name, 0)}"]
            for name in sorted(set(old_vias) | set(new_vias)) if old_vias.get(name, 0) != new_vias.get(name, 0)]
    lines += table_rows(["Via", args.before_run, args.after_run], rows, [30, 12, 12])
    lines.append(f"Each pair gives {args.before_run} / {args.after_run}. Placement sites: {before.sites} in "
                 f"{args.before_run}, {after.sites} in {args.after_run}. A track counts as covered along a supply "
                 "shape where its centre lies within half a pitch of the shape.")
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(lines))
    say(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    finding = commands.add_parser("find", help="find the regions of one level")
    finding.add_argument("--level", required=True)
    finding.add_argument("--signoff", required=True, help="the level's sign-off folder")
    finding.add_argument("--top", help="the top's sign-off folder, to add its drop at each copy")
    finding.add_argument("--partition", help="the block's sign-off folder, to add its drop under each pin point")
    finding.add_argument("--trim", type=float, default=0.05, help="share of a named area's cells left out at each end")
    finding.add_argument("--block", default="partition")
    finding.add_argument("--sources", help="the top's bump feed points")
    finding.add_argument("--feed", required=True, help="layer of the straps that feed the rails")
    finding.add_argument("--pins", help="layer of the level's supply pin straps")
    finding.add_argument("--area", action="append", default=[], help="TITLE=PATTERN, split by its first group")
    finding.add_argument("--clock-area", action="append", default=[], help="TITLE=MACRO, the clock cells at each")
    finding.add_argument("--clock-radius", type=float, default=10.0)
    finding.add_argument("--areas-from", action="append", default=[],
                         help="FILE:LABEL, the regions of another run, timed again here by their boxes")
    finding.add_argument("--threshold", type=float, default=0.8)
    finding.add_argument("--link", type=float, default=5.0, help="um between cells of one region")
    finding.add_argument("--margin", type=float, default=2.0, help="um around a region whose cells count")
    finding.add_argument("--scale", type=float, default=1.25)
    finding.add_argument("--supply", type=float, default=0.7)
    finding.add_argument("--prefix", required=True)
    finding.add_argument("--out", required=True)
    tabling = commands.add_parser("table", help="write the record tables of one level")
    tabling.add_argument("--regions", required=True)
    tabling.add_argument("--timing", action="append", required=True, help="CORNER=FILE")
    tabling.add_argument("--run", required=True)
    tabling.add_argument("--tolerance", type=float, default=3.0, help="ps between session and sign-off")
    tabling.add_argument("--out", required=True)
    comparing = commands.add_parser("compare", help="compare the regions of one run with the same boxes in another")
    comparing.add_argument("--before", required=True, help="folder of the first run's regions and timing")
    comparing.add_argument("--before-run", required=True)
    comparing.add_argument("--after", required=True, help="folder of the second run, found with --areas-from")
    comparing.add_argument("--after-run", required=True)
    comparing.add_argument("--out", required=True)
    naming = commands.add_parser("areas", help="set named areas of one run beside the same areas of another")
    naming.add_argument("--before", required=True, help="folder of the first run's regions and timing")
    naming.add_argument("--before-run", required=True)
    naming.add_argument("--before-top", required=True, help="the top run whose drop the first run's sums add")
    naming.add_argument("--after", required=True, help="folder of the second run's regions and timing")
    naming.add_argument("--after-run", required=True)
    naming.add_argument("--after-top", required=True)
    naming.add_argument("--title", required=True, help="pattern of the area titles")
    naming.add_argument("--box-tolerance", type=float, default=0.01, help="um by which an area's box may move")
    naming.add_argument("--out", required=True)
    gridding = commands.add_parser("grid", help="list the supply wires, vias and sites that one run adds to another")
    gridding.add_argument("--before", required=True, help="the first run's sign-off folder")
    gridding.add_argument("--before-run", required=True)
    gridding.add_argument("--after", required=True, help="the second run's sign-off folder")
    gridding.add_argument("--after-run", required=True)
    gridding.add_argument("--supply", type=float, default=0.7)
    gridding.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"find": find, "table": table, "compare": compare, "areas": areas, "grid": grid}[args.command](args)
    except (HotspotError, LayoutError) as error:
        print(f"hotspots: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
