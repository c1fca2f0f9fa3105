#!/usr/bin/env python3
"""Endpoint setup slack by unit."""

import argparse
import re
import sys

UNITS = [
    ("retirement", ("u_retire.",)),
    ("queue", ("u_queue.",)),
    ("search", ("u_search.",)),
    ("ingest", ("u_ingest.",)),
    ("arbiter", ("u_arbiter.",)),
    ("ring", ("u_ring.",)),
    ("engines", ("g_engine[",)),
    ("extrema memory", ("u_xmem.",)),
    ("bus and crossings", ("u_ahb.", "u_regs.", "u_cfg_sync.", "u_status_sync.", "u_reset_sync", "u_clock_mux")),
    ("event port", ("ts_",)),
    ("other ports", ("ahb_", "scan_out")),
    ("spares", ("spare_",)),
]
LIMITS = (0.0, 100.0, 200.0)


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return "other"


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "endpoint\tslack_ps":
            sys.exit(f"unit slack: FAIL {path} has header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, slack = fields[0], float(fields[1])
                if len(fields) != 2:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"unit slack: FAIL {path}:{number} can't be read: {line.rstrip()}")
            rows.append((name, slack))
    if not rows:
        sys.exit(f"unit slack: FAIL {path} has no endpoint")
    return rows


def read_loops(path):
    """Worst slack of each loop section of the report's log."""
    loops = {}
    section = None
    with open(path) as log:
        for line in log:
            heading = re.match(r"report endpoints: (?:loop )?(.+)$", line.strip())
            if heading:
                section = heading.group(1)
                if section == "done" or "endpoints written" in section:
                    section = None
                continue
            path_line = re.match(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line.strip())
            if section and path_line and section not in loops:
                loops[section] = (path_line.group(1), float(path_line.group(4)))
    return loops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--log", help="log of the report, whose loop sections are summarized")
    args = parser.parse_args()

    rows = read_table(args.table)
    units = {}
    for name, slack in rows:
        units.setdefault(unit_of(name), []).append(slack)

    print(f"unit slack: {len(rows)} endpoints in {args.table}")
    print(f"unit slack: {'unit':<18} {'endpoints':>9} {'< 0':>6} {'< 100':>6} {'< 200':>6} {'worst ps':>9} {'negative ps':>12}")
    order = [unit for unit, _ in UNITS] + ["other"]
    totals = [0, 0, 0, 0]
    for unit in order:
        slacks = units.get(unit)
        if not slacks:
            continue
        counts = [sum(1 for slack in slacks if slack < limit) for limit in LIMITS]
        negative = sum(slack for slack in slacks if slack < 0)
        totals = [total + value for total, value in zip(totals, [len(slacks)] + counts)]
        print(f"unit slack: {unit:<18} {len(slacks):>9} {counts[0]:>6} {counts[1]:>6} {counts[2]:>6} {min(slacks):>9.1f} {negative:>12.1f}")
    worst = min(slack for _, slack in rows)
    print(f"unit slack: {'all':<18} {totals[0]:>9} {totals[1]:>6} {totals[2]:>6} {totals[3]:>6} {worst:>9.1f} "
          f"{sum(slack for _, slack in rows if slack < 0):>12.1f}")

    if args.log:
        loops = read_loops(args.log)
        expected = ["grant_queue_head", "scan_pointer", "resolution", "holdoff", "extrema read address"]
        for name in expected:
            if name not in loops:
                sys.exit(f"unit slack: FAIL no path for {name} in {args.log}")
            endpoint, slack = loops[name]
            print(f"unit slack: loop {name}: {slack:.1f} ps at {endpoint}")


if __name__ == "__main__":
    main()
