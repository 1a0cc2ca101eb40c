#!/usr/bin/env python3
"""Pin activity of one level"""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


class ActivityError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Escape brackets alone. With its dots escaped as well, OpenROAD's reader finds no instance such as
# g_bank[0].u_bank.x, and a quarter of the partition's pins went unannotated.
def escape(name):
    return re.sub(r"([][\\() ])", r"\\\1", name)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse_saif(path):
    """Header fields and the instance tree, each scope as {"nets": {}, "children": {}}"""
    try:
        text = open(path).read()
    except OSError as error:
        raise ActivityError(f"can't read {path}: {error}")
    tokens = TOKEN.findall(text)
    root = {"nets": {}, "children": {}}
    header = {}
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            raise ActivityError(f"{path}: expected {token} at token {position}")
        position += 1

    def group():
        """Read one parenthesized group and return it as nested lists"""
        nonlocal position
        expect("(")
        items = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == "(":
                items.append(group())
            else:
                items.append(tokens[position])
                position += 1
        expect(")")
        return items

    document = group()
    if not document or document[0] != "SAIFILE":
        raise ActivityError(f"{path} is no SAIF file")

    def scope(items, node):
        for item in items:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                child = node["children"].setdefault(unescape(item[1]), {"nets": {}, "children": {}})
                scope(item[2:], child)
            elif item[0] == "NET":
                for net in item[1:]:
                    node["nets"][unescape(net[0])] = net[1:]

    for item in document[1:]:
        if isinstance(item, list) and item and item[0] in ("DURATION", "TIMESCALE", "DIVIDER"):
            header[item[0]] = " ".join(part for part in item[1:] if isinstance(part, str))
    scope([item for item in document[1:] if isinstance(item, list)], root)
    return header, root


def read_module(path, module):
    """Ports and cell instances of one module of a flat netlist"""
    try:
        text = open(path).read()
    except OSError as error:
        raise ActivityError(f"can't read {path}: {error}")
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise ActivityError(f"{path} has no module {module}")
    end = text.find("\nendmodule", start.start())
    body = text[start.start():end]
    ports = []
    cells = []
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            high, low, name = match.groups()
            if high is None:
                ports.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            continue
        if keyword in ("wire", "assign"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise ActivityError(f"{path}: unparsed statement {statement[:80]}")
        master, name, connections = match.groups()
        pins = []
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [bit for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", net_name(bit)))
            elif net:
                pins.append((pin, net_name(net)))
        cells.append((master, net_name(name), pins))
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="net activity from the simulator")
    parser.add_argument("--scope", required=True, help="instance path of the level in the run, / between names")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Find the level's scope in the run
        header, root = parse_saif(args.saif)
        node = root
        for name in args.scope.split("/"):
            if name not in node["children"]:
                raise ActivityError(f"{args.saif} has no scope {name} on the path {args.scope}")
            node = node["children"][name]
        nets = node["nets"]
        for field in ("DURATION", "TIMESCALE"):
            if field not in header:
                raise ActivityError(f"{args.saif} has no {field}")
        print(f"saif pins: {args.scope} holds {len(nets)} nets over {header['DURATION']} x {header['TIMESCALE']}")

        # Give every cell pin the activity of its net
        ports, cells = read_module(args.netlist, args.module)
        missing_ports = [port for port in ports if port not in nets]
        if missing_ports:
            raise ActivityError(f"{len(missing_ports)} ports have no activity, first {missing_ports[0]}")
        lines = []
        for port in ports:
            lines.append(f"({escape(port)} {' '.join(format_value(value) for value in nets[port])})")
        pins = 0
        missing = []
        instance_lines = []
        for master, name, connections in cells:
            known = [(pin, net) for pin, net in connections if net in nets]
            missing += [f"{name}/{pin} ({net})" for pin, net in connections if net not in nets]
            if not known:
                continue
            instance_lines.append(f"(INSTANCE {escape(name)}")
            instance_lines.append("(NET")
            for pin, net in known:
                instance_lines.append(f"({escape(pin)} {' '.join(format_value(value) for value in nets[net])})")
            instance_lines.append(")")
            instance_lines.append(")")
            pins += len(known)
        if missing:
            raise ActivityError(f"{len(missing)} cell pins are on nets without activity, first {missing[0]}")
    except ActivityError as error:
        print(f"saif pins: FAIL, {error}")
        sys.exit(1)

    # Write the level's file under the same path as in the run
    path = args.scope.split("/")
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        out.write(f"(DESIGN \"{args.module}\")\n(PROGRAM_NAME \"scripts/saif_pins.py\")\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        for name in path:
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("(NET\n" + "\n".join(lines) + "\n)\n")
        out.write("\n".join(instance_lines) + "\n")
        out.write(")\n" * len(path))
        out.write(")\n")
    print(f"saif pins: {args.out}, {len(ports)} ports and {pins} pins of {len(cells)} cells")


def format_value(value):
    if isinstance(value, list):
        return "(" + " ".join(format_value(part) for part in value) + ")"
    return value


if __name__ == "__main__":
    main()
