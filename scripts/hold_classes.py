#!/usr/bin/env python3
# Hold buffer area by path class, over both modes

import argparse
import os
import sys

from layout_run import describe

CLASSES = [
    ("ingest_write", "Ingest to the bank write pins"),
    ("sram_address", "SRAM address and enables"),
    ("scan", "Scan shift"),
    ("reset", "Reset paths"),
    ("crossing", "Crossing paths"),
    ("other", "Other"),
    ("untimed", "No hold path in either mode"),
]
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"hold classes: FAIL {message}")


def read_table(path, mode):
    """Header, class figures and buffer rows of one mode's table."""
    if not os.path.isfile(path):
        fail(f"no table {path} for mode {mode}")
    header, classes, buffers = None, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                words = line[1:].split()
                header = dict(zip(words[::2], words[1::2]))
            elif fields[0] == "class" and len(fields) == 6:
                classes[fields[1]] = {"endpoints": int(fields[2]), "slack": float(fields[3]),
                                      "start": fields[4], "end": fields[5]}
            elif fields[0] == "buffer" and len(fields) == 8:
                slack = None if fields[4] == "untimed" else float(fields[4])
                buffers[fields[1]] = {"master": fields[2], "area": float(fields[3]), "slack": slack,
                                      "class": fields[5], "start": fields[6], "end": fields[7]}
            else:
                fail(f"{path}:{number} is neither a class nor a buffer row")
    if header is None or header.get("mode") != mode or header.get("corner") != "FF":
        fail(f"{path} is not the table of mode {mode} at FF")
    if not classes or not buffers:
        fail(f"{path} has no {'class' if not classes else 'buffer'} rows")
    return header, classes, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, help="table of scripts/report_hold_classes.tcl in mode func")
    parser.add_argument("--shift", required=True, help="table of scripts/report_hold_classes.tcl in mode shift")
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF, when it is not in the build folder's final/")
    parser.add_argument("--limit-pct", type=float, default=10.0)
    args = parser.parse_args()

    # Read both modes and the run behind them
    run = describe(args.build, args.signoff_run, args.def_file)
    tables = {mode: read_table(path, mode) for mode, path in (("func", args.func), ("shift", args.shift))}
    headers = {mode: tables[mode][0] for mode in MODES}
    if set(tables["func"][2]) != set(tables["shift"][2]):
        fail("the two modes list different hold buffers")
    cell_area = float(headers["func"]["cell_area"])
    print(f"hold classes: layout {run['commit']}, build folder {run['build']}, "
          f"parasitics of sign-off run {run['signoff']}")
    if headers["func"]["source"] == "names":
        print("hold classes: the layout has no hold_added lists, so hold buffers are the instances named hold<N>")
    else:
        print("hold classes: hold buffers from the hold_added lists of the repair")

    # Take each buffer's class from the mode whose path through it is worse
    totals = {name: {"buffers": 0, "area": 0.0} for name, _ in CLASSES}
    for name in tables["func"][2]:
        rows = [tables[mode][2][name] for mode in MODES if tables[mode][2][name]["slack"] is not None]
        chosen = min(rows, key=lambda row: row["slack"]) if rows else None
        key = chosen["class"] if chosen else "untimed"
        if key not in totals:
            fail(f"buffer {name} has the unknown class {key}")
        totals[key]["buffers"] += 1
        totals[key]["area"] += tables["func"][2][name]["area"]

    # Take each class's worst hold at FF over both modes
    worst = {}
    for mode in MODES:
        for key, figures in tables[mode][1].items():
            if key not in worst or figures["slack"] < worst[key]["slack"]:
                worst[key] = dict(figures, mode=mode)

    # Print the table
    print(f"hold classes: standard-cell area {cell_area:.1f} um2 without taps, fill and decap")
    print(f"hold classes: {'Class':32s} {'Buffers':>8s} {'Area um2':>9s} {'Share':>7s} {'Worst hold FF':>14s}  Worst path")
    buffers = 0
    area = 0.0
    for key, title in CLASSES:
        count = totals[key]["buffers"]
        if key == "untimed" and not count:
            continue
        buffers += count
        area += totals[key]["area"]
        if key in worst:
            figures = worst[key]
            slack = f"{figures['slack']:+.1f} ps"
            path = f"{figures['start']} -> {figures['end']} ({figures['mode']})"
        else:
            slack, path = "none", ""
        print(f"hold classes: {title:32s} {count:8d} {totals[key]['area']:9.1f} "
              f"{100.0 * totals[key]['area'] / cell_area:6.2f}% {slack:>14s}  {path}")
    share = 100.0 * area / cell_area
    print(f"hold classes: {'All hold buffers':32s} {buffers:8d} {area:9.1f} {share:6.2f}% "
          f"(limit below {args.limit_pct:.0f}%)")


if __name__ == "__main__":
    main()
