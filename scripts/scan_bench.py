#!/usr/bin/env python3
"""Scan shift bench"""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^scan: chain (\d+) on (\w+), (\d+) flops")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;")
SCAN_FLOP = re.compile(r"^\s*SDF\w+\s")


def fail(message):
    print(f"scan bench: FAIL, {message}")
    sys.exit(1)


def read_chains(log):
    chains = {}
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"can't read {log}: {error}")
    for line in lines:
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        fail(f"no chain lines in {log}")
    return chains


def read_module(netlist, top):
    ports = {}
    flops = 0
    inside = False
    for line in open(netlist):
        if line.startswith(f"module {top} ") or line.startswith(f"module {top}("):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        match = PORT_LINE.match(line)
        if match:
            direction, high, low, name = match.groups()
            width = int(high) - int(low) + 1 if high else 0
            ports[name] = (direction, width)
        elif SCAN_FLOP.match(line):
            flops += 1
    if not ports:
        fail(f"no module {top} in {netlist}")
    return ports, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--partition-log")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--margin", type=int, default=40)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read this level's chains and check them against its scan flops
    own = read_chains(args.stitch_log)
    ports, flops = read_module(args.netlist, args.top)
    stitched = sum(length for _, length in own.values())
    print(f"scan bench: {args.top} has {flops} scan flops, {stitched} in {len(own)} chains of its own")
    if flops != stitched:
        fail(f"the netlist has {flops} scan flops where the stitch placed {stitched}")

    # Add the partitions' chains on ports 6N to 6N+5
    chains = dict(own)
    if args.partition_log:
        inner = read_chains(args.partition_log)
        count = len(inner)
        for partition in range(args.partitions):
            for index, (domain, length) in inner.items():
                port = partition * count + index
                if port in chains:
                    fail(f"scan port {port} is claimed twice")
                chains[port] = (domain, length)
    width = ports.get("scan_in", (None, 0))[1]
    if sorted(chains) != list(range(width)):
        fail(f"chains {sorted(chains)} do not fill scan_in[{width - 1}:0]")

    longest = max(length for _, length in chains.values())
    cycles = longest + args.margin
    lengths = ", ".join(str(chains[index][1]) for index in range(width))
    inverts = ", ".join(str(chains[index][1] % 2) for index in range(width))

    # Tie every input off, with the clocks running and shift mode on
    connections = []
    for name, (direction, port_width) in ports.items():
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in ("clk", "pclk"):
            value = "clock"
        elif name in ("scan_en", "scan_mode", "rst_n", "presetn"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")

    bench = f"""// Scan shift bench of {args.top}

`timescale 1ns/1ps

module scan_shift_bench;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  {args.top} dut (
{(","+chr(10)).join(connections)}
  );

  // Shift clock at 100 MHz
  always #5 clock = ~clock;

  // Step a chain's own pattern generator
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int failed;
    bit expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
    end
    $display("scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);

      // Compare each output with the bit sent one chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan shift: chain %0d cycle %0d gave %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      // Send the next bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 200 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed++;
        $display("scan shift: chain %0d FAIL, length %0d, %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain], checked[chain]);
      end else begin
        $display("scan shift: chain %0d ok, length %0d, %0d bits%s", chain, LENGTH[chain], checked[chain], INVERT[chain] ? ", inverted" : "");
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
"""
    with open(args.out, "w") as out:
        out.write(bench)
    print(f"scan bench: wrote {args.out}, {width} chains, {cycles} cycles")


if __name__ == "__main__":
    main()
