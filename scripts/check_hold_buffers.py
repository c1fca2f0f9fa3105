#!/usr/bin/env python3
# Hold buffer area check

import argparse
import re
import sys

from layout_cells import is_standard_cell, read_components, read_lef_cells

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/final/drava_trg.def")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--pattern", default=r"^hold\d+$",
                    help="instance names that hold repair gives its buffers")
parser.add_argument("--limit-pct", type=float, default=10.0)
args = parser.parse_args()

# Read the views and the placed cells
print(f"check hold buffers: reading {args.def_file}")
cells = read_lef_cells(args.lef)
components = read_components(args.def_file)
hold_name = re.compile(args.pattern)

# Sum standard-cell area and the area of hold buffers
cell_area = 0.0
hold_area = 0.0
hold_count = 0
hold_masters = {}
for name, master in components:
    if master not in cells:
        sys.exit(f"check hold buffers: FAIL, no LEF for {master} ({name})")
    if not is_standard_cell(cells[master]["class"]):
        continue
    area = cells[master]["area"]
    cell_area += area
    if hold_name.search(name):
        hold_area += area
        hold_count += 1
        hold_masters[master] = hold_masters.get(master, 0) + 1

# Report the figures
share = 100.0 * hold_area / cell_area if cell_area else 100.0
print(f"check hold buffers: instances named {args.pattern} are taken as inserted by hold repair")
print(f"check hold buffers: standard-cell area {cell_area:.1f} um2 without taps, fill and decap")
print(f"check hold buffers: {hold_count} hold buffers of {hold_area:.1f} um2")
for master, count in sorted(hold_masters.items(), key=lambda item: -item[1]):
    print(f"check hold buffers:   {count:6d} {master}")
print(f"check hold buffers: hold_buffer_area_pct {share:.2f} (limit below {args.limit_pct:.0f})")

if cell_area == 0.0 or share >= args.limit_pct:
    print("check hold buffers: FAIL")
    sys.exit(1)
print("check hold buffers: PASS")
