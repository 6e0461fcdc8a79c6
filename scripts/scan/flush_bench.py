#!/usr/bin/env python3
import argparse
import re
import sys

MARKER = "11010010"
WINDOW = 64

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;\s*$")
CHAIN_ELEMENT = re.compile(r"^(\d+) (\d+) (\S+) (\S+) (\S+)$")


def fail(message):
    sys.exit(f"flush_bench: {message}")


# PORTS OF THE BLOCK
def read_ports(netlist, module):
    ports = {}
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            if line.strip().startswith(("wire", "endmodule")) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
                break
            found = PORT_DECLARATION.match(line)
            if found:
                direction, left, right, name = found.groups()
                width = abs(int(left) - int(right)) + 1 if left is not None else 1
                ports[name] = (direction, width)
    if not ports:
        fail(f"no port declarations of module {module} in {netlist}")
    return ports


# CHAIN LISTS
# Each SDFH flop adds one cycle and inverts, since it has only QN. A DLL lockup latch adds neither.
def read_chains(path):
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            found = CHAIN_ELEMENT.match(line.strip())
            if not found:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, order, instance, master, domain = found.groups()
            chain = int(chain)
            order = int(order)
            if master.startswith("SDFH"):
                kind = "flop"
            elif master.startswith("DLL"):
                kind = "latch"
            else:
                fail(f"{path}:{number}: {instance} is a {master}, neither a scan flop nor a lockup latch")
            elements = chains.setdefault(chain, [])
            if order != len(elements):
                fail(f"{path}:{number}: chain {chain} element {order} follows element {len(elements) - 1}")
            elements.append((kind, domain))
    if not chains:
        fail(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} numbers its chains {sorted(chains)}")

    summary = []
    for chain in range(len(chains)):
        elements = chains[chain]
        flops = sum(1 for kind, _ in elements if kind == "flop")
        latches = len(elements) - flops
        if flops == 0:
            fail(f"{path}: chain {chain} holds no flop")
        domains = []
        for _, domain in elements:
            if domain not in domains:
                domains.append(domain)
        summary.append((flops, latches, flops % 2, ",".join(domains)))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", action="append", required=True, help="input port driven by the scan clock")
    parser.add_argument("--chains", action="append", required=True, metavar="LIST:FIRST",
                        help="chain list whose chain c leaves on scan_out[FIRST + c]")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.module)
    for name in ["scan_mode", "scan_en", "scan_in", "scan_out"] + arguments.clock:
        if name not in ports:
            fail(f"module {arguments.module} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail("scan_in and scan_out differ in width")

    # Every scan port pair carries exactly one listed chain
    chains = [None] * width
    for argument in arguments.chains:
        path, _, first = argument.rpartition(":")
        if not path or not first.isdigit():
            fail(f"--chains {argument} is not LIST:FIRST")
        for index, chain in enumerate(read_chains(path)):
            port = int(first) + index
            if port >= width:
                fail(f"{path} chain {index} would leave on scan_out[{port}], past scan_out[{width - 1}]")
            if chains[port] is not None:
                fail(f"scan_out[{port}] is claimed by two chains")
            chains[port] = (path, index) + chain
    missing = [str(port) for port, chain in enumerate(chains) if chain is None]
    if missing:
        fail(f"no chain listed for scan_out[{','.join(missing)}]")

    longest = max(chain[2] for chain in chains)
    cycles = longest + WINDOW

    # CONNECTIONS
    # Every other input, the recovered clocks and raw resets too, takes fresh random bits each
    # cycle, so a flop that captures its D input in shift shows as wrong bits in its chain.
    connections = []
    functional = 0
    for name, (direction, port_width) in ports.items():
        if name in arguments.clock:
            value = "scan_clk"
        elif name in ("scan_mode", "scan_en", "scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"functional[{functional} +: {port_width}]"
            functional += port_width
        elif direction == "output":
            value = ""
        else:
            fail(f"port {name} is {direction}")
        connections.append(f"    .{name}({value})")

    name_width = 8 * max(len(chain[5]) for chain in chains)
    table = []
    for port, (path, index, flops, latches, parity, domains) in enumerate(chains):
        table.append(f"    length[{port}] = {flops};")
        table.append(f"    invert[{port}] = 1'b{parity};")
        table.append(f"    latches[{port}] = {latches};")
        table.append(f"    domains[{port}] = \"{domains}\";")

    bench = BENCH.format(
        width=width,
        cycles=cycles,
        marker=MARKER,
        window=WINDOW,
        module=arguments.module,
        connections=",\n".join(connections),
        table="\n".join(table),
        name_width=name_width,
        functional_width=32 * (functional // 32 + 1),
    )
    with open(arguments.output, "w") as output:
        output.write(bench)


BENCH = """`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer CHAINS = {width};
  localparam integer CYCLES = {cycles};
  localparam [7:0]   MARKER = 8'b{marker};

  reg                scan_clk;
  reg                scan_mode;
  reg                scan_en;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;
  reg  [{functional_width}-1:0] functional;

  {module} dut (
{connections}
  );

  // CHAINS
  integer     length  [0:CHAINS-1];
  reg         invert  [0:CHAINS-1];
  integer     latches [0:CHAINS-1];
  reg [{name_width}-1:0] domains [0:CHAINS-1];

  initial begin
{table}
  end

  // PATTERN
  // Each chain gets the marker and then its own 16-bit LFSR sequence, so that a chain
  // shorter or longer by any number of cycles, or crossed with another, misses bits.
  reg     stream [0:CHAINS-1][0:CYCLES-1];
  reg [15:0] lfsr;
  integer chain;
  integer cycle;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hACE1 ^ chain;
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        if (cycle < 8) begin
          stream[chain][cycle] = MARKER[7 - cycle];
        end else begin
          stream[chain][cycle] = lfsr[0];
          lfsr = {{1'b0, lfsr[15:1]}} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are read 1 ns after the falling edge, away from the rising edge.
  integer wrong   [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer found   [0:CHAINS-1];
  reg [7:0] recent [0:CHAINS-1];
  reg expected;
  integer passed;
  integer failed;
  integer word;
  integer seed;

  task scramble;
    for (word = 0; word < {functional_width}; word = word + 32)
      functional[word +: 32] = $random(seed);
  endtask

  initial begin
    scan_clk  = 1'b0;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = {{CHAINS{{1'b0}}}};
    seed      = 1;
    scramble;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong[chain]   = 0;
      checked[chain] = 0;
      found[chain]   = -1;
      recent[chain]  = 8'bx;
    end
    #20;

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = stream[chain][0];

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        recent[chain] = {{recent[chain][6:0], scan_out[chain]}};
        if (found[chain] < 0 && recent[chain] === (MARKER ^ {{8{{invert[chain]}}}}))
          found[chain] = cycle - 6;
        if (cycle >= length[chain] - 1) begin
          expected = stream[chain][cycle - length[chain] + 1] ^ invert[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected)
            wrong[chain] = wrong[chain] + 1;
        end
        if (cycle + 1 < CYCLES)
          scan_in[chain] = stream[chain][cycle + 1];
      end
      scramble;
    end

    // RESULTS
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (wrong[chain] == 0 && found[chain] == length[chain]) begin
        passed = passed + 1;
        $write("PASS");
      end else begin
        failed = failed + 1;
        $write("FAIL");
      end
      $write(" chain %0d: length %0d, %0s, %0d lockup latches, %0s;", chain, length[chain],
             invert[chain] ? "inverting" : "non-inverting", latches[chain], domains[chain]);
      if (found[chain] < 0)
        $write(" marker not seen;");
      else
        $write(" marker after %0d cycles;", found[chain]);
      $display(" %0d of %0d bits wrong", wrong[chain], checked[chain]);
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
"""

if __name__ == "__main__":
    main()
