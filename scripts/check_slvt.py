#!/usr/bin/env python3
# SLVT share check

import argparse
import sys

from layout_cells import is_standard_cell, read_components, read_lef_cells

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/final/drava_trg.def")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, default=35.0)
args = parser.parse_args()

# Read the views and the placed cells
print(f"check slvt: reading {args.def_file}")
cells = read_lef_cells(args.lef)
components = read_components(args.def_file)

# Count standard cells by threshold flavour
flavours = {"_L": 0, "_R": 0, "_SL": 0}
for name, master in components:
    if master not in cells:
        sys.exit(f"check slvt: FAIL, no LEF for {master} ({name})")
    if not is_standard_cell(cells[master]["class"]):
        continue
    suffix = "_" + master.rsplit("_", 1)[-1]
    if suffix not in flavours:
        sys.exit(f"check slvt: FAIL, {master} ({name}) has no threshold suffix")
    flavours[suffix] += 1

# Report the figures
total = sum(flavours.values())
share = 100.0 * flavours["_SL"] / total if total else 100.0
print(f"check slvt: {total} standard cells without taps, fill and decap")
for suffix, label in (("_L", "LVT"), ("_R", "RVT"), ("_SL", "SLVT")):
    print(f"check slvt:   {label:4s} {flavours[suffix]:6d}  {100.0 * flavours[suffix] / max(total, 1):5.1f}%")
print(f"check slvt: slvt_cell_pct {share:.2f} (limit {args.limit_pct:.0f})")

if total == 0 or share > args.limit_pct:
    print("check slvt: FAIL")
    sys.exit(1)
print("check slvt: PASS")
