#!/usr/bin/env python3
# Timing model against the flat routed block

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/views")
parser.add_argument("--top", default="drava_trg")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--tolerance-ps", type=float, default=3.0)
parser.add_argument("--work", default=None)
parser.add_argument("--table", default=None)
args = parser.parse_args()

pnr_run = os.environ.get("PNR_RUN", "").split()
if not pnr_run:
    sys.exit("compare timing model: FAIL, PNR_RUN is not set")
work_dir = args.work or os.path.join(args.views, "compare")
os.makedirs(work_dir, exist_ok=True)

# Port classes by mode: name, direction, port patterns
classes = {
    "func": [
        ("smp_ inputs", "in", "smp_*"),
        ("ts_ outputs", "out", "ts_*"),
        ("ahb_ inputs", "in", "ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready"),
        ("ahb_ outputs", "out", "ahb_hreadyout ahb_hresp ahb_hrdata*"),
    ],
    "shift": [
        ("scan_in", "in", "scan_in*"),
        ("scan_out", "out", "scan_out*"),
    ],
}
# The release's constraints of each mode, from make
mode_sdcs = {}
for mode in classes:
    path = os.environ.get(f"MODE_SDC_{mode}", "")
    if not os.path.isfile(path):
        sys.exit(f"compare timing model: FAIL, MODE_SDC_{mode} names no constraints file ('{path}')")
    mode_sdcs[mode] = path
print(f"compare timing model: constraints {mode_sdcs['func']} and {mode_sdcs['shift']}")
corner_libs = {"SS": "SLOW_LIBS", "TT": "TYPICAL_LIBS", "FF": "FAST_LIBS"}


def write_wrapper(path):
    # Take the ports from the routed netlist's module header
    netlist = os.path.join(args.views, f"{args.top}_logic.v")
    with open(netlist) as handle:
        text = handle.read(1 << 20)
    header = text[text.index(f"module {args.top}"):]
    header = header[:header.index(";\n wire") if ";\n wire" in header else len(header)]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", header, re.M)
    if not ports:
        sys.exit(f"compare timing model: FAIL, no ports in {netlist}")
    with open(path, "w") as out:
        out.write(f"module {args.top}_wrapper ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {(width or '').strip()} {name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        out.write(f"  {args.top} u_block (\n    {connections});\n")
        out.write("endmodule\n")
    print(f"compare timing model: wrapper {path} with {len(ports)} ports")


def run_side(side, mode, corner, wrapper):
    out_file = os.path.join(work_dir, f"{side}_{mode}_{corner}.tsv")
    log_file = os.path.join(work_dir, f"{side}_{mode}_{corner}.log")
    env = dict(os.environ)
    env.update({
        "COMPARE_SIDE": side,
        "COMPARE_OUT": out_file,
        "COMPARE_WRAPPER": wrapper,
        "COMPARE_CLASSES": " ".join(f"{{{name}}} {direction} {{{patterns}}}" for name, direction, patterns in classes[mode]),
        "MODE": mode,
        "MODE_SDC": mode_sdcs[mode],
        "VIEW_CORNER": corner,
        "VIEW_LIBS": os.environ[corner_libs[corner]],
        "VIEW_SDC": os.path.join(args.views, f"{args.top}_{mode}_{corner}.sdc"),
        "VIEW_LIB": os.path.join(args.views, f"{args.top}_{mode}_{corner}.lib"),
        "VIEWS_DIR": args.views,
        "TOP": args.top,
    })
    if os.path.exists(out_file):
        os.remove(out_file)
    with open(log_file, "w") as log:
        status = subprocess.call(pnr_run + ["scripts/compare_timing_model.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(out_file):
        print(f"compare timing model: {side} {mode} {corner} failed, see {log_file}")
        return None
    rows = {}
    for line in open(out_file):
        name, check, slack, where = (line.rstrip("\n").split("\t") + [""])[:4]
        rows[(name, check)] = (None if slack == "none" else float(slack), where)
    print(f"compare timing model: {side} {mode} {corner} done")
    return rows


wrapper = os.path.join(work_dir, f"{args.top}_wrapper.v")
write_wrapper(wrapper)

# Time each mode and corner, one session each
table = []
failures = 0
for mode in ("func", "shift"):
    for corner in args.corners:
        results = {side: run_side(side, mode, corner, wrapper) for side in ("committed", "flat", "model")}
        if any(rows is None for rows in results.values()):
            failures += 1
            continue
        for name, _, _ in classes[mode]:
            for check in ("setup", "hold"):
                committed, _ = results["committed"].get((name, check), (None, ""))
                flat, where = results["flat"].get((name, check), (None, ""))
                model, _ = results["model"].get((name, check), (None, ""))
                if flat is None or model is None:
                    difference = None
                    verdict = "FAIL, no path"
                    failures += 1
                else:
                    difference = model - flat
                    verdict = "ok" if abs(difference) <= args.tolerance_ps else "MISS"
                    failures += verdict != "ok"
                table.append((f"{name} ({mode})", check, corner, committed, flat, model, difference, verdict, where))

# Print the table
def number(value):
    return "none" if value is None else f"{value:+.1f}"

heading = ("Ports", "Check", "Corner", "Committed SDC", "Flat", "Model", "Model - flat", "Verdict")
lines = ["  ".join(f"{word:<20}" if index == 0 else f"{word:>13}" for index, word in enumerate(heading))]
for row in table:
    cells = [row[0], row[1], row[2], number(row[3]), number(row[4]), number(row[5]), number(row[6]), row[7]]
    lines.append("  ".join(f"{word:<20}" if index == 0 else f"{word:>13}" for index, word in enumerate(cells)))
print("\n".join(lines))
for row in table:
    print(f"compare timing model: worst flat path of {row[0]} {row[1]} {row[2]}: {row[8]}")
if args.table:
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

if failures or not table:
    print(f"compare timing model: FAIL, {failures} rows beyond {args.tolerance_ps:.1f} ps or not timed")
    sys.exit(1)
print(f"compare timing model: PASS, every row within {args.tolerance_ps:.1f} ps")
