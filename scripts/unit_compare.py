#!/usr/bin/env python3
"""Cycle-by-cycle comparison of a candidate unit with its reference instance."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

SUFFIX = "_candidate"
SHADOW = "unit_compare_shadow"
BENCH_PATH = "drava_trg_tb.dut"
SHOWN_MISMATCHES = 8
MAX_JOBS = 4
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Behavioural stand-ins for the kit cells that the RTL instantiates
# Verilator skips specify blocks, so the kit models keep their delayed nets undriven, and it
# runs the sequential tables of their latches wrongly, which stops the engine clocks.
STAND_IN_CELLS = """// Kit cell stand-ins for Verilator

module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input A1, A2, B1, B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AOI22x1_ASAP7_75t_R (input A1, A2, B1, B2, output Y);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule

module DFFHQNx1_ASAP7_75t_R (input CLK, D, output reg QN);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (input CLK, D, RESETN, SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (input ENA, SE, CLK, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def say(text):
    print("unit compare: " + text, flush=True)


def fail(text):
    say("FAIL, " + text)
    sys.exit(1)


# Source reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_sources(paths):
    """Map each module and package name to (kind, path, text without comments)."""
    units = {}
    for path in paths:
        text = strip_comments(open(path, errors="replace").read())
        for match in re.finditer(r"\b(module|package)\s+(\w+)(.*?)\bend(?:module|package)\b", text, re.S):
            units[match.group(2)] = (match.group(1), path, match.group(0))
    return units


def closing(text, start):
    """Index of the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    return -1


def split_top(text):
    """Split at commas outside brackets."""
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


def read_header(text, name):
    """Return (imports, parameters, ports) of an ANSI module header."""
    match = re.match(r"module\s+" + re.escape(name) + r"\b", text)
    rest = text[match.end():]
    parameters = {}
    cursor = 0
    hash_at = re.match(r"(\s*import\s+\w+\s*::\s*\*\s*;)*\s*#\s*\(", rest)
    if hash_at:
        open_at = hash_at.end() - 1
        close_at = closing(rest, open_at)
        for item in split_top(rest[open_at + 1:close_at]):
            declared = re.match(r"(?:parameter|localparam)?\s*(?:int|integer|logic|bit)?\s*(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+)$",
                                item, re.S)
            if declared:
                parameters[declared.group(1)] = declared.group(2).strip()
        cursor = close_at + 1
    open_at = rest.index("(", cursor)
    close_at = closing(rest, open_at)
    imports = re.findall(r"\bimport\s+(\w+)\s*::\s*(?:\*|\w+)", rest[:open_at])
    ports = []
    direction, kind = None, "logic"
    for item in split_top(rest[open_at + 1:close_at]):
        item = " ".join(item.split())
        declared = re.match(r"^(input|output|inout)?\s*(.*?)\s*(\w+)\s*((?:\[[^\]]*\]\s*)*)$", item)
        if not declared:
            return imports, parameters, None
        if declared.group(1):
            direction = declared.group(1)
            kind = declared.group(2) or "logic"
        elif declared.group(2):
            kind = declared.group(2)
        if direction is None or declared.group(4):
            return imports, parameters, None
        kind = re.sub(r"^(wire|var)\s+", "", kind)
        if kind.startswith("["):
            kind = "logic " + kind
        ports.append((declared.group(3), direction, kind))
    return imports, parameters, ports


def evaluate(expression, environment):
    """Evaluate a constant parameter expression over known parameters."""
    expression = expression.strip()
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(environment.get(word.group(0), word.group(0))), expression)
    if re.search(r"[A-Za-z_]", text):
        return None
    try:
        return int(eval(text, {"__builtins__": {}}))
    except (SyntaxError, TypeError, ValueError, ZeroDivisionError):
        return None


def instance_chain(units, top, path):
    """Follow an instance path below the design top to its module and parameter values."""
    module = top
    environment = {}
    _, parameters, _ = read_header(units[top][2], top)
    for name, default in parameters.items():
        environment[name] = evaluate(default, environment)
    for component in path.split("."):
        instance = re.sub(r"\[.*?\]$", "", component)
        text = units[module][2]
        found = None
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", text):
            if match.group(1) not in units or units[match.group(1)][0] != "module":
                continue
            cursor = match.end()
            overrides = {}
            if match.group(2):
                close_at = closing(text, match.end() - 1)
                for item in split_top(text[match.end():close_at]):
                    named = re.match(r"\.(\w+)\s*\((.*)\)$", item, re.S)
                    if named:
                        overrides[named.group(1)] = named.group(2)
                cursor = close_at + 1
            if re.match(r"\s*" + re.escape(instance) + r"\s*\(", text[cursor:]):
                found = (match.group(1), overrides)
                break
        if found is None:
            # A generate block name stands for a scope in the same module
            continue
        module, overrides = found
        _, parameters, _ = read_header(units[module][2], module)
        inner = {}
        for name, default in parameters.items():
            if name in overrides:
                inner[name] = evaluate(overrides[name], environment)
            else:
                inner[name] = evaluate(default, inner)
        environment = inner
    return module, environment


# Candidate copies

def normalized(text):
    return " ".join(text.split())


def copy_candidate(candidate_units, reference_units, roots, out_dir):
    """Copy the candidate modules that roots reach, renamed, and the packages that differ."""
    modules = {name for name, unit in candidate_units.items() if unit[0] == "module"}
    packages = {name for name, unit in candidate_units.items() if unit[0] == "package"}
    reached, files, pending = set(), set(), list(roots)
    while pending:
        name = pending.pop()
        if name in reached:
            continue
        reached.add(name)
        path = candidate_units[name][1]
        files.add(path)
        # Every module and package of a copied file is renamed with it
        for other, unit in candidate_units.items():
            if unit[1] == path:
                pending.append(other)
        for word in set(re.findall(r"\b\w+\b", candidate_units[name][2])):
            if (word in modules or word in packages) and word not in reached:
                pending.append(word)

    # Share a package whose text equals the reference's
    renamed = set()
    shared = []
    for name in reached:
        if name in packages and name in reference_units and \
                normalized(candidate_units[name][2]) == normalized(reference_units[name][2]):
            shared.append(name)
        else:
            renamed.add(name)
    files = {path for path in files if any(candidate_units[name][1] == path for name in renamed)}
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, renamed), key=len, reverse=True)) + r")\b")
    copies = []
    os.makedirs(out_dir, exist_ok=True)
    for path in sorted(files):
        text = open(path, errors="replace").read()
        copy = os.path.join(out_dir, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda word: word.group(1) + SUFFIX, text))
        copies.append(copy)

    # A package must come before the files that import it
    package_files = [copy for copy in copies if any(
        candidate_units[name][0] == "package" and os.path.basename(candidate_units[name][1]) == os.path.basename(copy)
        for name in renamed)]
    copies = package_files + [copy for copy in copies if copy not in package_files]
    return copies, sorted(renamed), sorted(shared)


# Shadow top

def shadow_text(title, module, parameters, imports, connections, compared, clock, reset, reset_high):
    """connections: (port, direction, kind, expression); compared: (port, kind, reference, delay, expectation)."""
    lines = ["// Unit comparison of " + title, "", "`timescale 1ns/1ps", "", "module %s;" % SHADOW]

    # Name a one-edge history for each past(NAME) of the expectations
    pasts = {}
    for *_, expectation in compared:
        for name in re.findall(r"\bpast\(([^()]+)\)", expectation or ""):
            pasts.setdefault(name.strip(), "past_%d" % len(pasts))

    def past_name(name):
        return pasts[name.strip()]
    for package in imports:
        lines.append("  import %s::*;" % package)
    lines.append("")
    for name, value in parameters.items():
        lines.append("  localparam int %s = %d;" % (name, value))
    lines.append("")

    lines.append("  // candidate outputs")
    for port, direction, kind, _ in connections:
        if direction == "output":
            lines.append("  %s out_%s;" % (kind, port))
    lines.append("")

    override = ""
    if parameters:
        override = " #(\n" + ",\n".join("    .%s(%s)" % (name, name) for name in parameters) + "\n  )"
    lines.append("  %s%s candidate (" % (module, override))
    items = []
    for port, direction, kind, expression in connections:
        items.append("    .%s(%s)" % (port, "out_" + port if direction == "output" else expression))
    lines.append(",\n".join(items))
    lines.append("  );")
    lines.append("")

    lines.append("  // comparison state")
    lines.append("  bit armed = 1'b0;")
    lines.append("  bit reset_was_off = 1'b0;")
    lines.append("  bit reset_noted = 1'b0;")
    lines.append("  int cycles = 0;")
    lines.append("  int mismatches = 0;")
    lines.append("  int width_faults = 0;")
    for port, kind, _, delay, expectation in compared:
        lines.append("  int count_%s = 0;" % port)
        lines.append("  realtime first_%s = 0;" % port)
        if delay or expectation:
            lines.append("  %s history_%s [%d];" % (kind, port, max(abs(delay), 1)))
    lines.append("")

    for name, register in pasts.items():
        lines.append("  logic [$bits(%s)-1:0] %s;" % (name, register))
    if pasts:
        lines.append("")

    lines.append("  // check the port widths against the reference")
    lines.append("  initial begin")
    for port, direction, kind, expression in connections:
        if direction == "output":
            reference = dict((item[0], item[2]) for item in compared).get(port)
            if reference is None:
                continue
            lines.append("    if ($bits(out_%s) != $bits(%s)) begin" % (port, reference))
            lines.append("      width_faults++;")
            lines.append("      $error(\"unit compare: %s is %%0d bits wide, the reference %%0d\", $bits(out_%s), $bits(%s));"
                         % (port, port, reference))
            lines.append("    end")
        elif expression.startswith(BENCH_PATH):
            lines.append("    if ($bits(candidate.%s) != $bits(%s)) begin" % (port, expression))
            lines.append("      width_faults++;")
            lines.append("      $error(\"unit compare: input %s is %%0d bits wide, the reference %%0d\", $bits(candidate.%s), $bits(%s));"
                         % (port, port, expression))
            lines.append("    end")
    lines.append("  end")
    lines.append("")

    # Compare the values that the edge samples, which stood since the previous edge. The
    # testbench drives its inputs at the falling edge, so a later point in the cycle would race it.
    lines.append("  // compare at each edge after the first edge in reset")
    lines.append("  always @(posedge %s) begin" % clock)
    lines.append("    if (armed) begin")
    for port, kind, reference, delay, expectation in compared:
        if expectation:
            candidate_value = "out_" + port
            text = re.sub(r"\bref_past\b", "history_%s[0]" % port, expectation)
            text = re.sub(r"\bpast\(([^()]+)\)", lambda match: past_name(match.group(1)), text)
            reference_value = "(%s)" % re.sub(r"\bref\b", reference, text)
        elif delay > 0:
            candidate_value, reference_value = "out_" + port, "history_%s[%d]" % (port, delay - 1)
        elif delay < 0:
            candidate_value, reference_value = "history_%s[%d]" % (port, -delay - 1), reference
        else:
            candidate_value, reference_value = "out_" + port, reference
        # Only an expectation that reads the edge before must wait for it
        looks_back = bool(expectation and re.search(r"\bref_past\b|\bpast\(", expectation))
        guard = "cycles >= %d && " % max(abs(delay), 1 if looks_back else 0) if delay or looks_back else ""
        lines.append("      if (%s%s !== %s) begin" % (guard, candidate_value, reference_value))
        lines.append("        if (count_%s == 0) first_%s = $realtime;" % (port, port))
        lines.append("        count_%s++;" % port)
        lines.append("        mismatches++;")
        lines.append("        if (mismatches <= %d) begin" % SHOWN_MISMATCHES)
        lines.append("          $error(\"unit compare: mismatch t=%%0t cycle %%0d %s reference %%h candidate %%h\", $realtime, cycles, %s, %s);"
                     % (port, reference_value, candidate_value))
        lines.append("        end")
        lines.append("      end")
    for port, kind, reference, delay, expectation in compared:
        if expectation:
            lines.append("      history_%s[0] = %s;" % (port, reference))
        elif delay:
            source = reference if delay > 0 else "out_" + port
            lines.append("      for (int i = %d; i > 0; i--) history_%s[i] = history_%s[i-1];" % (abs(delay) - 1, port, port))
            lines.append("      history_%s[0] = %s;" % (port, source))
    for name, register in pasts.items():
        lines.append("      %s = %s;" % (register, name))
    lines.append("      cycles++;")
    lines.append("    end")
    # Arm on an assertion of the reset, an edge that sees it active after one that did not. A
    # two-state simulator starts the flops of a reset synchronizer at zero, so its reset can read
    # active before the pin has reached it and then be released for a cycle.
    active = "1'b%d" % (1 if reset_high else 0)
    lines.append("    if (%s === %s && !armed) begin" % (reset, active))
    lines.append("      if (reset_was_off) begin")
    lines.append("        armed = 1'b1;")
    lines.append("        $display(\"unit compare: reset seen at t=%0t, comparing from the next edge\", $realtime);")
    lines.append("      end else if (!reset_noted) begin")
    lines.append("        reset_noted = 1'b1;")
    lines.append("        $display(\"unit compare: reset active at t=%0t before it was seen inactive, taken as its power-up value\", $realtime);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (%s !== %s) reset_was_off = 1'b1;" % (reset, active))
    lines.append("  end")
    lines.append("")

    lines.append("  // report the totals")
    lines.append("  final begin")
    for port, *_ in compared:
        lines.append("    if (count_%s != 0) $display(\"unit compare: port %s mismatches %%0d first t=%%0t\", count_%s, first_%s);"
                     % (port, port, port, port))
    lines.append("    $display(\"unit compare: summary cycles %0d mismatches %0d width_faults %0d\", cycles, mismatches, width_faults);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Runs

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path, window_ps):
    """Return (verdict, bench, cycles, mismatches, early, detail) for one log."""
    if not os.path.exists(log_path):
        return "fail", "none", 0, 0, 0, "no log"
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]
    sim_lines = [line for line in lines if line.startswith("sim: ")]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    summaries = [line for line in lines if line.startswith("unit compare: summary ")]
    bench = "none"
    if bench_lines:
        bench = "PASS" if bench_lines[-1] == "BENCH PASS" else "FAIL"
    if not summaries:
        return "fail", bench, 0, 0, 0, "no comparison summary"
    words = summaries[-1].split()
    cycles, mismatches, width_faults = int(words[4]), int(words[6]), int(words[8])

    # Take apart the simulator's restated errors
    early = 0
    problems = []
    exits = []
    for line in sim_lines:
        words = line.split()
        if len(words) >= 3 and words[1] == "exit":
            exits.append(words[2])
        elif len(words) >= 4 and words[1] == "assertion":
            if words[2].isdigit() and int(words[2]) < window_ps:
                early += 1
            else:
                problems.append("assertion at %s ps in %s" % (words[2], words[3]))
        elif words[1] == "error":
            if "unit compare:" not in line:
                problems.append(line[len("sim: error "):])
        else:
            problems.append("unparsed line: " + line)

    if not exits:
        return "fail", bench, cycles, mismatches, early, "no exit status from the simulator"
    if width_faults:
        return "fail", bench, cycles, mismatches, early, "%d ports differ in width" % width_faults
    if mismatches:
        return "fail", bench, cycles, mismatches, early, "outputs differ"
    if problems:
        return "fail", bench, cycles, mismatches, early, problems[0]
    if bench != "PASS":
        return "fail", bench, cycles, mismatches, early, "the testbench did not pass"
    if cycles == 0:
        return "fail", bench, cycles, mismatches, early, "no cycle compared"
    return "pass", bench, cycles, mismatches, early, ""


def show_mismatches(log_path):
    """Print the first mismatches and the port totals of a failed run."""
    if not os.path.exists(log_path):
        return
    shown = 0
    for line in open(log_path, errors="replace"):
        at = line.find("mismatch t=")
        if line.startswith("unit compare: port "):
            print("  " + line.rstrip())
        elif at >= 0 and not line.startswith("sim: ") and shown < 3:
            print("  " + line[at:].rstrip())
            shown += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="eco/rev1.1/design.json", help="design description of the reference")
    parser.add_argument("--reference", default="build/rev1.1/src", help="folder with the reference rtl/ and tb/")
    parser.add_argument("--candidate", required=True, help="folder of the candidate RTL")
    parser.add_argument("--instance", action="append", default=[],
                        help="instance path below the design top; ALIAS=PATH for each member of a group")
    parser.add_argument("--module", help="candidate module (default: the reference instance's module)")
    parser.add_argument("--group", help="SystemVerilog wrapper of a group of candidate units")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run (default: every bench run)")
    parser.add_argument("--delay", action="append", default=[], help="PORT=N: candidate at t+N equals reference at t")
    parser.add_argument("--exclude", action="append", default=[], help="PORT=REASON: leave an output uncompared")
    parser.add_argument("--expect", action="append", default=[],
                        help="PORT=EXPRESSION: the candidate output equals the expression, in which ref is the reference"
                             " output at the same edge, ref_past that output at the edge before and past(NAME) any"
                             " reference signal at the edge before")
    parser.add_argument("--drive", action="append", default=[], help="PORT=EXPRESSION for a candidate input")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE for the candidate")
    parser.add_argument("--clock", help="clock path below the design top (default: the first instance's clk)")
    parser.add_argument("--reset", help="reset path below the design top (default: the first instance's rst)")
    parser.add_argument("--reset-low", action="store_true", help="the reset is active low")
    parser.add_argument("--period-ns", default="0.8")
    parser.add_argument("--simulators", default="fourstate,verilator")
    parser.add_argument("--models", nargs="*", help="kit cell models for the four-state simulator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--checker", action="append", default=[],
                        help="bench file of assertions bound into the reference design, repeated as needed")
    args = parser.parse_args()

    started = time.time()
    sim_run = os.environ.get("UNIT_COMPARE_SIM", os.path.join(REPOSITORY, "tools", "unit_compare_sim.sh"))
    if not os.path.exists(sim_run):
        fail("no simulator wrapper " + sim_run)
    simulators = [name for name in args.simulators.split(",") if name]
    unknown = [name for name in simulators if name not in ("fourstate", "verilator")]
    if unknown or not simulators:
        fail("unknown simulator %s, give fourstate, verilator or both" % ",".join(unknown))
    jobs = max(1, min(args.jobs, MAX_JOBS))
    if not args.instance:
        fail("no --instance given")
    if len(args.instance) > 1 and not args.group:
        fail("several instances need a --group wrapper")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Read the reference sources
    design = json.load(open(args.design))
    bench = design["bench"]
    reference_files = []
    for path in design["files"]:
        reference_files.append(os.path.abspath(os.path.join(args.reference, "rtl", os.path.basename(path))))
    bench_files = []
    for path in bench["files"]:
        bench_files.append(os.path.abspath(os.path.join(args.reference, "tb", os.path.basename(path))))
    missing = [path for path in reference_files + bench_files if not os.path.exists(path)]
    if missing:
        fail("missing reference source " + " ".join(missing))
    reference_units = read_sources(reference_files)
    top = design["top"]
    if top not in reference_units:
        fail("no module %s in the reference" % top)

    # Find each reference instance
    members = []
    for entry in args.instance:
        alias, _, path = entry.rpartition("=")
        if args.group and not alias:
            fail("give each member of a group as ALIAS=PATH, not %s" % entry)
        module, values = instance_chain(reference_units, top, path)
        if module == top:
            fail("no instance %s below %s" % (path, top))
        _, _, ports = read_header(reference_units[module][2], module)
        if ports is None:
            fail("cannot read the ports of %s" % module)
        members.append((alias, path, module, values, ports))
        say("reference %s is %s%s" % (path, module, "".join(" %s=%s" % item for item in values.items())))

    # Copy the candidate
    candidate_paths = sorted(glob.glob(os.path.join(args.candidate, "**", "*.sv"), recursive=True)
                             + glob.glob(os.path.join(args.candidate, "**", "*.v"), recursive=True))
    if not candidate_paths:
        fail("no sources in " + args.candidate)
    candidate_units = read_sources(candidate_paths)
    source_dir = os.path.join(work, "sources")
    if args.group:
        if not os.path.exists(args.group):
            fail("no group wrapper " + args.group)
        group_units = read_sources([args.group])
        wrappers = [name for name, unit in group_units.items() if unit[0] == "module"]
        module = args.module or (wrappers[0] if len(wrappers) == 1 else None)
        if module not in group_units:
            fail("give the wrapper module with --module")
        candidate_units.update(group_units)
    else:
        module = args.module or members[0][2]
        if module not in candidate_units or candidate_units[module][0] != "module":
            fail("no module %s in %s" % (module, args.candidate))
    copies, renamed, shared = copy_candidate(candidate_units, reference_units, [module], source_dir)
    say("candidate copies: %s renamed with %s%s" % (" ".join(renamed), SUFFIX,
                                                  ", shared " + " ".join(shared) if shared else ""))
    imports, parameters, ports = read_header(candidate_units[module][2], module)
    if ports is None:
        fail("cannot read the ports of %s, which needs an ANSI header" % module)
    imports = [name + SUFFIX if name in renamed else name for name in imports]

    # Give the candidate the reference's parameter values
    values = {}
    for name, default in parameters.items():
        given = [entry.partition("=")[2] for entry in args.param if entry.partition("=")[0] == name]
        if given:
            values[name] = int(given[-1], 0)
        elif not args.group and name in members[0][3] and members[0][3][name] is not None:
            values[name] = members[0][3][name]
        else:
            values[name] = evaluate(default, values)
        if values[name] is None:
            fail("cannot evaluate parameter %s, give --param %s=VALUE" % (name, name))

    # Pair each candidate port with its reference
    delays = {}
    for entry in args.delay:
        port, _, count = entry.partition("=")
        delays[port] = int(count)
    excluded = {}
    for entry in args.exclude:
        port, _, reason = entry.partition("=")
        if not reason.strip():
            fail("--exclude %s needs a written reason" % port)
        excluded[port] = reason.strip()
    driven = dict(entry.split("=", 1) for entry in args.drive)
    expected = {}
    for entry in args.expect:
        port, _, expression = entry.partition("=")
        if not expression.strip() or "ref" not in expression:
            fail("--expect %s needs an expression of ref and ref_past" % port)
        if port in delays:
            fail("--expect %s and --delay %s exclude each other" % (port, port))
        expected[port] = expression.strip()

    def reference_of(port):
        """Hierarchical name, direction and member of a candidate port's reference."""
        if args.group:
            alias, _, name = port.partition("__")
            member = [item for item in members if item[0] == alias]
            if not member or not name:
                return None, None, None
        else:
            member, name = members, port
        directions = dict((item[0], item[1]) for item in member[0][4])
        if name not in directions:
            return None, None, member[0]
        return "%s.%s.%s" % (BENCH_PATH, member[0][1], name), directions[name], member[0]

    problems = []
    connections = []
    compared = []
    used = set()
    for port, direction, kind in ports:
        reference, reference_direction, member = reference_of(port)
        if member is not None and reference is not None:
            used.add((member[1], port.partition("__")[2] if args.group else port))
        if direction == "input":
            if port in driven:
                connections.append((port, direction, kind, driven[port]))
            elif reference is None:
                problems.append("input %s has no reference port, give --drive %s=EXPRESSION" % (port, port))
            elif reference_direction != "input":
                problems.append("input %s is an %s of the reference" % (port, reference_direction))
            else:
                connections.append((port, direction, kind, reference))
        elif direction == "output":
            connections.append((port, direction, kind, None))
            if port in excluded:
                continue
            if reference is None:
                problems.append("output %s has no reference port, exclude it with a reason" % port)
            elif reference_direction != "output":
                problems.append("output %s is an %s of the reference" % (port, reference_direction))
            else:
                compared.append((port, kind, reference, delays.get(port, 0), expected.get(port)))
        else:
            problems.append("inout %s cannot be compared" % port)
    candidate_names = {port for port, _, _ in ports}
    for port in set(delays) | set(excluded) | set(expected):
        if port not in candidate_names:
            problems.append("--delay, --exclude or --expect names %s, which the candidate lacks" % port)

    # List the reference ports that the candidate leaves out
    for alias, path, module_name, _, member_ports in members:
        for name, direction, _ in member_ports:
            if (path, name) in used:
                continue
            label = alias + "__" + name if args.group else name
            if args.group:
                say("not exposed by the group: %s %s of %s" % (direction, name, path))
            elif direction == "output" and label not in excluded:
                problems.append("reference output %s is missing from the candidate" % name)
            elif direction == "input":
                say("reference input %s is not used by the candidate" % name)
    if problems:
        for problem in problems:
            say("port: " + problem)
        fail("%d port problems" % len(problems))
    for port, reason in sorted(excluded.items()):
        say("excluded %s: %s" % (port, reason))
    for port, expression in sorted(expected.items()):
        say("expected %s: candidate equals %s" % (port, expression))
    for port, count in sorted(delays.items()):
        say("delayed %s: candidate at t+%d equals reference at t" % (port, count) if count >= 0 else
            "delayed %s: candidate at t equals reference at t+%d" % (port, -count))
    say("%d outputs compared, %d inputs driven" % (len(compared), sum(1 for item in connections if item[1] == "input")))

    # Write the shadow top
    clock = args.clock or "%s.clk" % members[0][1]
    reset = args.reset or "%s.%s" % (members[0][1], "rst_n" if args.reset_low else "rst")
    title = ", ".join(item[1] for item in members)
    shadow = os.path.join(source_dir, SHADOW + ".sv")
    with open(shadow, "w") as handle:
        handle.write(shadow_text(title, module + SUFFIX, values, imports, connections, compared,
                                 "%s.%s" % (BENCH_PATH, clock), "%s.%s" % (BENCH_PATH, reset), not args.reset_low))

    # Lay out each simulator's run folder
    run_dir = os.path.join(work, "run")
    os.makedirs(run_dir, exist_ok=True)
    for data in bench.get("data", []):
        link = os.path.join(run_dir, data)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(REPOSITORY, data), link)
    # Bind the checkers into the reference design, whose ports the candidate shares
    checkers = [os.path.abspath(path) for path in args.checker]
    missing = [path for path in checkers if not os.path.exists(path)]
    if missing:
        fail("missing checker " + " ".join(missing))
    for path in checkers:
        say("checker %s" % os.path.relpath(path, REPOSITORY))
    sources = reference_files + copies + bench_files + checkers + [shadow]
    runs = args.run or bench["plusargs"]
    names = [run_name(plusargs) for plusargs in runs]

    models = args.models
    if models is None:
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        models = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if "fourstate" in simulators and not models:
        fail("no kit cell models, give --models")

    def window_ps(plusargs):
        period = float(args.period_ns)
        match = re.search(r"\+core_ns=([0-9.]+)", plusargs)
        if match:
            period = float(match.group(1))
        return 2.0 * period * 1000.0

    results = []
    for simulator in simulators:
        sim_dir = os.path.join(work, simulator)
        log_dir = os.path.join(sim_dir, "logs")
        os.makedirs(log_dir, exist_ok=True)
        file_list = os.path.join(sim_dir, "files.f")
        with open(file_list, "w") as handle:
            if simulator == "fourstate":
                for model in models:
                    handle.write("-v %s\n" % model)
            else:
                stand_ins = os.path.join(sim_dir, "cells.v")
                with open(stand_ins, "w") as cells:
                    cells.write(STAND_IN_CELLS)
                handle.write(stand_ins + "\n")
            for path in sources:
                handle.write(path + "\n")

        # Build once
        say("%s: building %s with %s" % (simulator, bench["top"], SHADOW))
        build_started = time.time()
        build = subprocess.run([sim_run, "build", simulator, sim_dir, file_list, bench["top"], SHADOW],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if build.returncode != 0:
            print(build.stdout[-3000:])
            say("%s: build failed, see %s" % (simulator, os.path.join(sim_dir, "build.log")))
            for name in names:
                results.append((simulator, name, "fail", "none", 0, 0, 0, 0.0, "build failed"))
            continue
        say("%s: built in %.0f s" % (simulator, time.time() - build_started))

        def run_one(index):
            plusargs = runs[index]
            log_path = os.path.join(log_dir, names[index] + ".log")
            command = [sim_run, "run", simulator, sim_dir, log_path, run_dir] + plusargs.split() + \
                      ["+period_ns=%s" % args.period_ns]
            run_started = time.time()
            try:
                subprocess.run(command, timeout=args.timeout, check=False,
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
            except subprocess.TimeoutExpired:
                return (simulator, names[index], "fail", "none", 0, 0, 0, time.time() - run_started,
                        "time-out after %d s" % args.timeout)
            verdict = judge(log_path, window_ps(plusargs))
            return (simulator, names[index]) + verdict[:5] + (time.time() - run_started, verdict[5])

        # Run the first alone, since it may fill the build cache, then the rest side by side
        order = list(range(len(runs)))
        batch = [run_one(order[0])]
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            batch += list(pool.map(run_one, order[1:]))
        for result in batch:
            say("%s: %-24s %s" % (simulator, result[1], "pass" if result[2] == "pass" else "FAIL, " + result[8]))
            if result[2] != "pass":
                show_mismatches(os.path.join(log_dir, result[1] + ".log"))
        results += batch

    # Summarize
    header = "%-10s %-26s %-5s %-5s %8s %10s %5s %7s  %s" % (
        "simulator", "run", "bench", "ok", "cycles", "mismatches", "early", "seconds", "detail")
    table = [header]
    for simulator, name, verdict, bench_verdict, cycles, mismatches, early, seconds, detail in results:
        table.append("%-10s %-26s %-5s %-5s %8d %10d %5d %7.1f  %s" % (
            simulator, name, bench_verdict, verdict, cycles, mismatches, early, seconds, detail))
    failed = [result for result in results if result[2] != "pass"]
    table.append("early: assertions before the core reset could act, not failures")
    table.append("%d runs, %d failed, in %.0f s" % (len(results), len(failed), time.time() - started))
    summary = "\n".join(table) + "\n"
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write("unit %s, candidate %s\n" % (title, os.path.abspath(args.candidate)))
        handle.write(summary)
    print(summary, end="")
    say("PASS" if not failed else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
