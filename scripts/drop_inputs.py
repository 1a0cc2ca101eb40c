"""Layout and drop file reading"""

import re

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SINK = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise LayoutError(f"unterminated statement: {' '.join(text)[:80]}")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.clock_nets = 0
        self.clock_cells = set()
        self.read()

    def read(self):
        section = None
        declared = {}
        body = []
        sections = {}
        try:
            lines = open(self.path)
        except OSError as error:
            raise LayoutError(f"can't read {self.path}: {error}")
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    match = DIEAREA.match(stripped)
                    if not match:
                        raise LayoutError(f"{self.path}: unparsed {stripped}")
                    self.die = tuple(int(value) for value in match.groups())
                elif stripped.split(" ")[0] in ("COMPONENTS", "NETS"):
                    section = stripped.split()[0]
                    declared[section] = int(stripped.split()[1])
                    body = []
            elif stripped == f"END {section}":
                sections[section] = body
                section = None
            else:
                body.append(line)
        for name in ("COMPONENTS", "NETS"):
            if name not in sections:
                raise LayoutError(f"{self.path} has no {name} section")
        if self.units is None or self.die is None:
            raise LayoutError(f"{self.path} has no UNITS or DIEAREA")

        # Place every component
        count = 0
        for statement in statements(sections["COMPONENTS"]):
            count += 1
            match = COMPONENT.match(statement)
            if not match:
                if "UNPLACED" in statement:
                    raise LayoutError(f"{self.path}: unplaced component {statement.split()[1]}")
                raise LayoutError(f"{self.path}: unparsed component {statement[:80]}")
            name, master, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, int(x), int(y), orient)
        if count != declared["COMPONENTS"]:
            raise LayoutError(f"{self.path} declares {declared['COMPONENTS']} components, {count} were read")

        # Find the cells on clock nets, leaving out the registers and macros that they clock
        count = 0
        for statement in statements(sections["NETS"]):
            count += 1
            head = statement.split("+", 1)
            if not re.search(r"\+\s*USE\s+CLOCK\b", statement):
                continue
            self.clock_nets += 1
            for instance, _ in CONNECTION.findall(head[0]):
                if instance == "PIN":
                    continue
                instance = unescape(instance)
                master = self.components.get(instance, ("",))[0]
                if master and not SINK.match(master) and "_ASAP7_" in master:
                    self.clock_cells.add(instance)
        if count != declared["NETS"]:
            raise LayoutError(f"{self.path} declares {declared['NETS']} nets, {count} were read")

    def physical(self):
        """Tap, fill and decap cells, which draw no switching current"""
        return {name for name, place in self.components.items() if PHYSICAL.match(place[0])}

    def size(self):
        return (self.die[2] - self.die[0]) / self.units, (self.die[3] - self.die[1]) / self.units

    def instances_of(self, master):
        return {name: place for name, place in self.components.items() if place[0] == master}


def transform(x, y, width, height, orient):
    """Block coordinates to the parent's, relative to the placed origin"""
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise LayoutError(f"unknown orientation {orient}")
    return table[orient]


VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path, rail):
    """Rows of (instance, x, y, volts) at the rail's terminals"""
    rows = []
    try:
        lines = open(path)
    except OSError as error:
        raise LayoutError(f"can't read {path}: {error}")
    header = next(lines, "").strip().split(",")
    if header != VOLTAGE_COLUMNS:
        raise LayoutError(f"{path}: columns {header}, expected {VOLTAGE_COLUMNS}")
    for number, line in enumerate(lines, 2):
        fields = line.strip().split(",")
        if len(fields) != len(VOLTAGE_COLUMNS):
            raise LayoutError(f"{path}:{number}: unparsed line {line.strip()}")
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except ValueError:
            raise LayoutError(f"{path}:{number}: unparsed line {line.strip()}")
        if fields[1] == rail:
            rows.append((unescape(fields[0]), x, y, volts))
    if not rows:
        raise LayoutError(f"{path} has no {rail} terminals")
    return rows


def drops(rows, rail, supply):
    """Worst drop of each instance in percent of the supply, with its place"""
    worst = {}
    for instance, x, y, volts in rows:
        drop = supply - volts if rail == "VDD" else volts
        percent = 100.0 * drop / supply
        if instance not in worst or percent > worst[instance][0]:
            worst[instance] = (percent, x, y)
    return worst


def level_drops(partition, resolver, block_rows, top_rows, rail, supply, copies):
    """Own drop of the partition's cells and of the top's cells, and the top's pin points of
    each partition copy, leaving out tap, fill and decap cells"""
    block_physical = partition.physical()
    top_physical = resolver.physical()
    block = drops([row for row in block_rows if row[0] not in block_physical], rail, supply)
    top = drops([row for row in top_rows if row[0] not in copies and row[0] not in top_physical], rail, supply)
    pins = {}
    for instance, x, y, volts in top_rows:
        if instance in copies:
            drop = supply - volts if rail == "VDD" else volts
            pins.setdefault(instance, []).append((x, y, 100.0 * drop / supply))
    for instance in copies:
        if instance not in pins:
            raise LayoutError(f"{rail}: the top's file has no pin point of {instance}")
    return block, top, pins


def add_top_drop(partition, resolver, block, pins, copies):
    """Place every partition cell of each copy in the top, and add the top's drop at the copy's
    nearest pin point to the cell's own. Gives the cells' names, their own drop, and for each copy
    its name, the cells' places, the top's drop added to each and the pin point it was read at."""
    import numpy
    width, height = partition.size()
    origin = numpy.array([partition.die[0] / partition.units, partition.die[1] / partition.units])
    names = list(block)
    local = numpy.array([block[name][1:] for name in names]) - origin
    own = numpy.array([block[name][0] for name in names])
    placed_copies = []
    for instance, (_, x0, y0, orient) in sorted(copies.items()):
        placed = numpy.array([transform(x, y, width, height, orient) for x, y in local])
        placed += numpy.array([x0 / resolver.units, y0 / resolver.units])
        points = numpy.array([pin[:2] for pin in pins[instance]])
        pin_drop = numpy.array([pin[2] for pin in pins[instance]])
        nearest = numpy.empty(len(names), dtype=int)
        for start in range(0, len(names), 4096):
            chunk = placed[start:start + 4096]
            distance = ((chunk[:, None, :] - points[None, :, :]) ** 2).sum(axis=2)
            nearest[start:start + 4096] = distance.argmin(axis=1)
        placed_copies.append((instance, placed, pin_drop[nearest], points[nearest]))
    return names, own, placed_copies


def read_report(path):
    import json
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        raise LayoutError(f"can't read {path}: {error}")
