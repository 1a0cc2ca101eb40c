#!/usr/bin/env python3
# Bank compare finder for the bank minimum ECO

import argparse
import glob
import gzip
import json
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SRAM_OUTPUT = "rdata_out"
SAMPLES = 4096
BANKS = 4
WIDE_CELLS = set()


def read_functions(kit):
    functions = {}
    for path in sorted(glob.glob(kit + "/lib/NLDM/asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, cell.group(1), "eval")
                    inputs = set(re.findall(r"[A-Z]+[0-9]*", function.group(1)))
                    if len(inputs) > 4:
                        WIDE_CELLS.add(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_*", cell.group(1)))
    if not functions:
        sys.exit("bank_compare: no cell functions in the kit's slow Liberty under " + kit)
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        pins = []
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                pins.extend((pin, bit.strip()) for bit in net[1:-1].split(","))
            elif net:
                pins.append((pin, net))
        cells[name] = (master, pins)
    if not cells:
        sys.exit("bank_compare: no cells read from " + path)
    return cells


class Netlist:
    def __init__(self, path, functions):
        self.cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins:
                if pin in OUTPUT_PINS or pin == SRAM_OUTPUT:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        master = self.cells[name][0]
        return master.startswith(("SDF", "DFF", "ICG", "fakeregfile"))

    def pin_net(self, name, wanted):
        nets = [net for pin, net in self.cells[name][1] if pin == wanted]
        if not nets:
            sys.exit("bank_compare: %s has no pin %s" % (name, wanted))
        return nets

    def evaluate(self, net, values, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.driver:
                sys.exit("bank_compare: net %s has no driver and no value" % current)
            name, pin = self.driver[current]
            if self.sequential(name):
                sys.exit("bank_compare: register output %s of %s has no value" % (current, name))
            master, pins = self.cells[name]
            missing = [input_net for input_pin, input_net in pins
                       if input_pin not in OUTPUT_PINS and input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: values[input_net] for input_pin, input_net in pins if input_pin not in OUTPUT_PINS}
            if master not in self.functions or pin not in self.functions[master]:
                sys.exit("bank_compare: no function for %s/%s" % (master, pin))
            values[current] = eval(self.functions[master][pin], {}, inputs) & mask
            stack.pop()
        return values[net]


def register(bank, name, bit=None):
    field = name if bit is None else "%s[%d]" % (name, bit)
    return "\\g_bank[%d].u_bank.%s$_DFF_P_" % (bank, field)


def lanes(word, bit):
    return [(value >> bit) & 1 for value in word]


def unsigned_less(left, right, width, mask):
    """Bit-parallel left < right over the samples, most significant bit first."""
    less = 0
    equal = mask
    for bit in reversed(range(width)):
        less |= equal & ~left[bit] & right[bit]
        equal &= ~(left[bit] ^ right[bit])
    return less & mask, equal & mask


class Bank:
    """One bank's registers, SRAM outputs and their values over random samples."""

    def __init__(self, netlist, bank, seed):
        self.netlist = netlist
        self.bank = bank
        self.mask = (1 << SAMPLES) - 1
        generator = random.Random(seed)
        draw = lambda: generator.getrandbits(SAMPLES)
        mask = self.mask
        self.update_forward = draw()
        self.update_forward_second = draw()
        self.forward = [draw() for _ in range(64)]
        self.second = [draw() for _ in range(64)]
        self.read = [draw() for _ in range(64)]
        self.stored = [((self.update_forward & self.forward[bit]) | (~self.update_forward & self.update_forward_second
                        & self.second[bit]) | (~self.update_forward & ~self.update_forward_second & self.read[bit])) & mask
                       for bit in range(64)]

        # Make a third of the samples equal in depth and a sixth of those equal in prim too
        equal_depth = draw() & draw() | (draw() & draw() & draw())
        equal_prim = equal_depth & draw() & draw()
        self.depth = [(draw() & ~equal_depth) | (self.stored[32 + bit] & equal_depth) for bit in range(32)]
        self.prim = [(draw() & ~equal_prim) | (self.stored[bit] & equal_prim) for bit in range(32)]
        self.depth_less, self.depth_equal = unsigned_less(self.depth, self.stored[32:], 32, mask)
        self.prim_less, _ = unsigned_less(self.prim, self.stored[:32], 32, mask)

        # Register outputs are QN, so each carries the complement of its state
        self.sources = {}
        for bit in range(32):
            self.set_register(register(bank, "update_depth", bit), self.depth[bit])
            self.set_register(register(bank, "update_prim", bit), self.prim[bit])
        for bit in range(64):
            self.set_register(register(bank, "forward_word", bit), self.forward[bit])
            self.set_register(register(bank, "second_word", bit), self.second[bit])
        self.set_register(register(bank, "update_forward"), self.update_forward)
        self.set_register(register(bank, "update_forward_second"), self.update_forward_second)
        sram = "\\g_bank[%d].u_bank.u_sram.u_sram" % bank
        if sram not in netlist.cells:
            sys.exit("bank_compare: no SRAM %s" % sram)
        self.read_nets = list(reversed(netlist.pin_net(sram, SRAM_OUTPUT)))
        if len(self.read_nets) != 64:
            sys.exit("bank_compare: %s has %d read data bits" % (sram, len(self.read_nets)))
        for bit, net in enumerate(self.read_nets):
            self.sources[net] = self.read[bit]

    def set_register(self, name, state):
        if name not in self.netlist.cells:
            sys.exit("bank_compare: no register %s" % name)
        net = self.netlist.pin_net(name, "QN")[0]
        self.sources[net] = ~state & self.mask

    def register_net(self, name, bit=None):
        return self.netlist.pin_net(register(self.bank, name, bit), "QN")[0]

    def result_pins(self):
        return [self.netlist.pin_net(register(self.bank, "forward_word", bit), "D")[0] for bit in range(64)]

    def expected(self, wins):
        mask = self.mask
        new = self.prim + self.depth
        return [((wins & new[bit]) | (~wins & self.stored[bit])) & mask for bit in range(64)]


def locate(netlist, bank, seed):
    """Find the nets where the bank's depth compare is first complete, and the stored depth."""
    state = Bank(netlist, bank, seed)
    mask = state.mask
    values = dict(state.sources)
    results = [netlist.evaluate(net, values, mask) for net in state.result_pins()]
    if results != state.expected(state.depth_less):
        sys.exit("bank_compare: bank %d of the netlist does not match release 1.1's rule" % bank)
    print("bank_compare: bank %d matches release 1.1's rule on %d samples" % (bank, SAMPLES))

    # Nets that are functions of (less, update_forward, update_forward_second) and depend on less
    keys = [state.depth_less, state.update_forward, state.update_forward_second]
    compare = {}
    for net, value in values.items():
        if net in state.sources or net not in netlist.driver:
            continue
        table = {}
        consistent = True
        for key in range(8):
            select = mask
            for position, word in enumerate(keys):
                select &= word if key >> position & 1 else ~word
            ones = value & select
            if ones and ones != select & mask:
                consistent = False
                break
            if select & mask:
                table[key] = 1 if ones else 0
        if not consistent or len(table) < 8:
            continue
        if all(table[key] == table[key | 1] for key in range(0, 8, 2)):
            continue
        compare[net] = table

    # Keep the first of them on each path, and what each must become when the pair wins on prim
    frontier = []
    for net, table in sorted(compare.items()):
        name, _ = netlist.driver[net]
        inputs = [input_net for pin, input_net in netlist.cells[name][1] if pin not in OUTPUT_PINS]
        if any(input_net in compare for input_net in inputs):
            continue
        when_less = {table[key] for key in range(1, 8, 2)}
        if len(when_less) != 1:
            sys.exit("bank_compare: bank %d net %s depends on the forward selects when the depth wins" % (bank, net))
        kind = "set" if when_less == {1} else "clear"
        frontier.append({"net": net, "driver": name, "master": netlist.cells[name][0], "kind": kind,
                         "loads": len(netlist.loads[net])})
    if not frontier:
        sys.exit("bank_compare: bank %d has no compare output" % bank)

    # Stored depth bits as nets, of either polarity, as the compare reads them
    index = defaultdict(list)
    for net, value in values.items():
        if net not in state.sources:
            index[value].append(net)
    stored_depth = []
    for bit in range(32):
        word = state.stored[32 + bit]
        found = [(net, 0) for net in index.get(word, [])] + [(net, 1) for net in index.get(~word & mask, [])]
        if not found:
            sys.exit("bank_compare: bank %d has no net for stored depth bit %d" % (bank, bit))
        found.sort(key=lambda entry: (len(netlist.loads[entry[0]]), entry[1], entry[0]))
        stored_depth.append(found[0])

    # Check that the cut carries the new rule to every result bit
    wins = state.depth_less | (state.depth_equal & state.prim_less)
    extra = state.depth_equal & state.prim_less
    check = dict(state.sources)
    for entry in frontier:
        old = values[entry["net"]]
        check[entry["net"]] = (old | extra) & mask if entry["kind"] == "set" else old & ~extra & mask
    results = [netlist.evaluate(net, check, mask) for net in state.result_pins()]
    if results != state.expected(wins):
        sys.exit("bank_compare: bank %d: the compare outputs found do not carry every path to the result" % bank)
    print("bank_compare: bank %d cut of %d nets carries the new rule on %d samples, %d of them equal in depth"
          % (bank, len(frontier), SAMPLES, bin(state.depth_equal).count("1")))
    for entry in frontier:
        print("bank_compare: bank %d compare output %s (%s %s, %d loads) %s when the prim wins"
              % (bank, entry["net"], entry["driver"], entry["master"], entry["loads"], entry["kind"]))

    return {
        "bank": bank,
        "selects": frontier,
        "update_depth_n": [state.register_net("update_depth", bit) for bit in range(32)],
        "update_prim_n": [state.register_net("update_prim", bit) for bit in range(32)],
        "forward_prim_n": [state.register_net("forward_word", bit) for bit in range(32)],
        "second_prim_n": [state.register_net("second_word", bit) for bit in range(32)],
        "read_prim": state.read_nets[:32],
        "update_forward_n": state.register_net("update_forward"),
        "update_forward_second_n": state.register_net("update_forward_second"),
        "stored_depth": [net for net, _ in stored_depth],
        "stored_depth_inverted": [inverted for _, inverted in stored_depth],
    }


def write_patch(found, path):
    bank = found["bank"]
    count = len(found["selects"])
    inverted = sum(1 << bit for bit, flag in enumerate(found["stored_depth_inverted"]) if flag)
    kinds = sum(1 << index for index, entry in enumerate(found["selects"]) if entry["kind"] == "set")
    with open(path, "w") as handle:
        handle.write("""// Bank %(bank)d minimum patch, generated by scripts/bank_compare.py

module bank_minimum_patch_%(bank)d (
  input  logic [31:0] update_depth_n,
  input  logic [31:0] update_prim_n,
  input  logic [31:0] stored_depth_in,
  input  logic [31:0] forward_prim_n,
  input  logic [31:0] second_prim_n,
  input  logic [31:0] read_prim,
  input  logic        update_forward_n,
  input  logic        update_forward_second_n,
  input  logic [%(top)d:0]  select_old,
  output logic [%(top)d:0]  select_new
);

  localparam logic [31:0] STORED_DEPTH_INVERTED = 32'h%(inverted)08x;
  localparam logic [%(top)d:0]  SELECT_SETS = %(count)d'h%(kinds)x;

  logic [31:0] stored_depth;
  logic [31:0] stored_prim;
  logic        prim_wins;

  // Select the stored prim as the bank does
  assign stored_depth = stored_depth_in ^ STORED_DEPTH_INVERTED;
  assign stored_prim = !update_forward_n ? ~forward_prim_n
                     : !update_forward_second_n ? ~second_prim_n
                     : read_prim;

  // Win on prim at equal depths
  assign prim_wins = ~update_depth_n == stored_depth && ~update_prim_n < stored_prim;

  for (genvar index = 0; index <= %(top)d; index++) begin : g_select
    assign select_new[index] = SELECT_SETS[index] ? select_old[index] || prim_wins
                                                  : select_old[index] && !prim_wins;
  end

endmodule
""" % {"bank": bank, "top": count - 1, "count": count, "inverted": inverted, "kinds": kinds})


def write_connections(found, path):
    bank = found["bank"]
    with open(path, "w") as handle:
        handle.write("# Bank %d patch ports and the routed nets they join, generated by scripts/bank_compare.py\n" % bank)
        handle.write("set patch_ports {\n")
        for port in ("update_depth_n", "update_prim_n", "stored_depth_in", "forward_prim_n", "second_prim_n", "read_prim"):
            nets = found["stored_depth"] if port == "stored_depth_in" else found[port]
            for bit, net in enumerate(nets):
                handle.write("  {%s[%d]} {%s}\n" % (port, bit, net))
        for port in ("update_forward_n", "update_forward_second_n"):
            handle.write("  {%s} {%s}\n" % (port, found[port]))
        for index, entry in enumerate(found["selects"]):
            handle.write("  {select_old[%d]} {%s}\n" % (index, entry["net"]))
        handle.write("}\n")
        handle.write("set patch_selects {\n")
        for index, entry in enumerate(found["selects"]):
            handle.write("  {select_new[%d]} {%s} %s\n" % (index, entry["net"], entry["kind"]))
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Find each bank's depth compare in a routed partition netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True, help="folder for the patch modules and connection lists")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = read_functions(arguments.kit)
    netlist = Netlist(arguments.netlist, functions)
    print("bank_compare: read %d cells from %s" % (len(netlist.cells), arguments.netlist))
    summary = []
    for bank in range(BANKS):
        found = locate(netlist, bank, arguments.seed + bank)
        write_patch(found, "%s/patch_bank%d.sv" % (arguments.out, bank))
        write_connections(found, "%s/patch_bank%d.tcl" % (arguments.out, bank))
        summary.append({"bank": bank, "selects": found["selects"]})
    # Keep the patch to gates of two to four inputs
    with open(arguments.out + "/wide_cells.txt", "w") as handle:
        handle.write(" ".join(sorted(WIDE_CELLS)) + "\n")
    with open(arguments.out + "/compare.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    print("bank_compare: wrote the patches of %d banks into %s" % (BANKS, arguments.out))


if __name__ == "__main__":
    main()
