#!/usr/bin/env python3
# Four-state reset simulation of the netlist

import argparse
import os
import sys

from netlist_simulation import read_ports, simulate, write_cell_models

RESET_HCLK_CYCLES = 8
CHECKED_CORE_CYCLES = 400

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/final/drava_trg.v")
parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
parser.add_argument("--macro-models", nargs="+", required=True)
parser.add_argument("--work", required=True, help="build folder for the testbench and its run")
parser.add_argument("--top", default="drava_trg")
args = parser.parse_args()
simulator = os.environ.get("SIM_RUN")
if not simulator:
    sys.exit("check reset x: FAIL, SIM_RUN names no simulator")


def fail(message):
    print(f"check reset x: FAIL, {message}")
    sys.exit(1)


# Read the netlist's ports
print(f"check reset x: reading {args.netlist}", flush=True)
body, ports = read_ports(open(args.netlist).read(), args.top)
if body is None:
    fail(f"no module {args.top} in {args.netlist}")
names = {name for _, _, name in ports}
checked = ("ts_valid0", "ts_valid1", "ts_origin", "ts_event0", "ts_event1", "ahb_hreadyout", "ahb_hresp")
missing = [name for name in checked if name not in names]
if missing:
    fail(f"{args.top} has no port {', '.join(missing)}")

# Make the cell models
os.makedirs(args.work, exist_ok=True)
models = os.path.join(args.work, "cells.v")
if not write_cell_models(args.cell_models, models):
    fail(f"no cell models in {args.cell_models}")

# Write the testbench
# Every input is driven to a known value, and ahb_hready is high through the reset, as a default slave gives.
driven = {"clk_core", "hclk", "rst_core_n", "rst_ahb_n"}
declarations = []
connections = []
for direction, width, name in ports:
    vector = f"[{width - 1}:0] " if width else ""
    if direction == "output":
        declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    elif name in driven:
        connections.append(f"    .{name}({name})")
    elif name == "ahb_hready":
        connections.append(f"    .{name}(1'b1)")
    else:
        connections.append(f"    .{name}('0)")
declaration_text = "\n".join(declarations)
connection_text = ",\n".join(connections)
bench = os.path.join(args.work, "reset_x_tb.sv")
with open(bench, "w") as output:
    output.write(f"""// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic released = 1'b0;
  int core_unknown = 0;
  int bus_unknown = 0;
  int core_checked = 0;
  int bus_checked = 0;
{declaration_text}

  always #0.5 clk_core = ~clk_core;
  always #2 hclk = ~hclk;

  {args.top} dut (
{connection_text}
  );

  // Check the event port at every core edge after release
  always @(negedge clk_core) begin
    if (released) begin
      core_checked++;
      if ($isunknown({{ts_valid0, ts_valid1, ts_origin}})
          || (ts_valid0 !== 1'b1 && $isunknown(ts_event0))
          || (ts_valid1 !== 1'b1 && $isunknown(ts_event1))) begin
        if (core_unknown < 5) begin
          $display("check reset x: at %0t ts_valid0 %b ts_valid1 %b ts_origin %b ts_event0 %h ts_event1 %h",
                   $time, ts_valid0, ts_valid1, ts_origin, ts_event0, ts_event1);
        end
        core_unknown++;
      end
    end
  end

  // Check the bus response at every bus edge after release
  always @(negedge hclk) begin
    if (released) begin
      bus_checked++;
      if ($isunknown({{ahb_hreadyout, ahb_hresp}})) begin
        if (bus_unknown < 5) begin
          $display("check reset x: at %0t ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
        end
        bus_unknown++;
      end
    end
  end

  initial begin
    $display("check reset x: both resets low for {RESET_HCLK_CYCLES} hclk cycles with the clocks running");
    repeat ({RESET_HCLK_CYCLES}) @(posedge hclk);
    @(negedge hclk);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    released = 1'b1;
    $display("check reset x: resets released at %0t", $time);
    repeat ({CHECKED_CORE_CYCLES}) @(posedge clk_core);
    $display("check reset x: event port checked on %0d core edges, %0d unknown", core_checked, core_unknown);
    $display("check reset x: bus response checked on %0d bus edges, %0d unknown", bus_checked, bus_unknown);
    if (core_unknown != 0 || bus_unknown != 0) begin
      $error("check reset x: control outputs unknown after reset");
    end else begin
      $display("check reset x: every control output known after reset");
    end
    $finish;
  end

endmodule
""")

# Run the simulation from an unknown start
print(f"check reset x: simulating {CHECKED_CORE_CYCLES} core cycles after the release", flush=True)
returncode, lines, others, log_path = simulate(simulator, args.work, "reset_x_tb",
                                               [bench, args.netlist, models] + args.macro_models, "check reset x:")
if returncode != 0 or "check reset x: every control output known after reset" not in lines:
    print("\n".join(others[-15:]))
    fail(f"the simulation did not pass (exit {returncode}, log {log_path})")
print("check reset x: PASS")
