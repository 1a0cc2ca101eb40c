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


def read_report(path):
    import json
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        raise LayoutError(f"can't read {path}: {error}")
