#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import os
import re
import sys
from collections import defaultdict

from netlist_simulation import read_ports, simulate, write_cell_models

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
COMPARED_BITS = 128

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/final/drava_trg.v")
parser.add_argument("--chains", default="build/place/scan_chains.txt")
parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
parser.add_argument("--macro-models", nargs="+", required=True)
parser.add_argument("--work", required=True, help="build folder for the testbench and its run")
parser.add_argument("--top", default="drava_trg")
args = parser.parse_args()
simulator = os.environ.get("SIM_RUN")
if not simulator:
    sys.exit("check scan shift: FAIL, SIM_RUN names no simulator")


def fail(message):
    print(f"check scan shift: FAIL, {message}")
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Read the netlist's ports and instances
print(f"check scan shift: reading {args.netlist}", flush=True)
text = open(args.netlist).read()
body, ports = read_ports(text, args.top)
if body is None:
    fail(f"no module {args.top} in {args.netlist}")
instances = {}
loads = defaultdict(list)
for statement in body.split(";"):
    instance = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not instance or instance.group(1) in ("wire", "input", "output", "assign"):
        continue
    cell = instance.group(1)
    name = clean(instance.group(2))
    pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        loads[net].append((name, pin))
print(f"check scan shift: {len(instances)} instances, {len(ports)} ports")


# Trace one link from a net through buffers and inverters to the next scan input
def next_targets(net, chain):
    targets = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            targets.append(("port", None, inversions))
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.append(("flop", name, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if INVERTER.match(cell) else 0)))
    return targets


# Follow every chain from scan_in to scan_out and count its inversions
recorded = {}
for line in open(args.chains):
    words = line.split()
    if words and words[0] == "chain":
        recorded[int(words[1])] = (words[2], int(words[3]), clean(words[4]), clean(words[5]))
if sorted(recorded) != list(range(16)):
    fail(f"{args.chains} lists chains {sorted(recorded)}, not 0 to 15")
chains = []
for chain in range(16):
    domain, length, first, last = recorded[chain]
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        targets = next_targets(net, chain)
        if len(targets) != 1:
            fail(f"chain {chain} after {len(flops)} flops reaches {len(targets)} scan inputs or ports from {net}")
        kind, name, link_inversions = targets[0]
        inversions += link_inversions
        if kind == "port":
            break
        flops.append(name)
        if len(flops) > len(instances):
            fail(f"chain {chain} loops")
        inversions += 1
        net = instances[name][1].get("QN")
        if not net:
            fail(f"chain {chain}: {name} has no QN")
    if (len(flops), flops[0], flops[-1]) != (length, first, last):
        fail(f"chain {chain} traces to {len(flops)} flops from {flops[0]} to {flops[-1]}, "
             f"but {args.chains} records {length} from {first} to {last}")
    chains.append((len(flops), inversions % 2))
    print(f"check scan shift: chain {chain:2d} {domain:8s} {len(flops):4d} flops, {inversions} inversions")

# Make the cell models
os.makedirs(args.work, exist_ok=True)
models = os.path.join(args.work, "cells.v")
if not write_cell_models(args.cell_models, models):
    fail(f"no cell models in {args.cell_models}")

# Stand empty modules in for the macros
# Shifting drives the macros' pins with scan data, which their models refuse, and no chain passes through them.
stubs = os.path.join(args.work, "macros.sv")
with open(stubs, "w") as output:
    for path in args.macro_models:
        header = re.search(r"^module\s+\w+\s*\(.*?\);", open(path).read(), re.S | re.M)
        if not header:
            fail(f"no module header in {path}")
        output.write(header.group(0) + "\nendmodule\n\n")

# Write the testbench
longest = max(length for length, _ in chains)
cycles = longest + COMPARED_BITS
connections = []
for direction, width, name in ports:
    if direction == "output":
        connections.append(f"    .{name}({name if name == 'scan_out' else ''})")
    elif name in ("scan_in", "scan_clk"):
        connections.append(f"    .{name}({name})")
    elif name in ("scan_en", "scan_mode", "rst_core_n", "rst_ahb_n"):
        connections.append(f"    .{name}(1'b1)")
    else:
        connections.append(f"    .{name}('0)")
lengths = ", ".join(str(length) for length, _ in chains)
port_text = ",\n".join(connections)
parities = "".join(str(parity) for _, parity in reversed(chains))
bench = os.path.join(args.work, "scan_shift_tb.sv")
with open(bench, "w") as output:
    output.write(f"""// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};
  localparam int LENGTH [16] = '{{{lengths}}};
  localparam logic [15:0] INVERTS = 16'b{parities};

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [15:0] sent [0:CYCLES];
  logic [31:0] pattern = 32'h1d872b41;
  int misses [16];
  int compared [16];
  int failed = 0;

  {args.top} dut (
{port_text}
  );

  initial begin
    // Settle the clock gates' latches with the clock low
    #20;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      pattern = {{pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]}};
      scan_in = pattern[15:0] ^ pattern[31:16];
      sent[cycle] = scan_in;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;

      // Compare each chain once its first bit has come through
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain] + 1][chain] ^ INVERTS[chain])) begin
            if (misses[chain] < 3) begin
              $display("check scan shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[cycle - LENGTH[chain] + 1][chain] ^ INVERTS[chain]);
            end
            misses[chain]++;
          end
        end
      end
      if (cycle % 200 == 0) begin
        $display("check scan shift: %0d of %0d shift cycles", cycle, CYCLES);
      end
    end

    for (int chain = 0; chain < 16; chain++) begin
      $display("check scan shift: chain %0d %0d bits compared, %0d wrong", chain, compared[chain], misses[chain]);
      if (misses[chain] != 0 || compared[chain] < {COMPARED_BITS}) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("check scan shift: %0d chains failed", failed);
    end else begin
      $display("check scan shift: every chain shifted");
    end
    $finish;
  end

endmodule
""")

# Run the simulation
print(f"check scan shift: simulating {cycles} shift cycles", flush=True)
returncode, lines, others, log_path = simulate(simulator, args.work, "scan_shift_tb",
                                               [bench, args.netlist, models, stubs], "check scan shift:")
if returncode != 0 or "check scan shift: every chain shifted" not in lines:
    print("\n".join(others[-15:]))
    fail(f"the simulation did not pass (exit {returncode}, log {log_path})")
print("check scan shift: PASS")
