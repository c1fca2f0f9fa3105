#!/usr/bin/env python3
# Hold buffer area check

import argparse
import os
import sys
from collections import defaultdict

from layout_cells import is_standard_cell, read_components, read_lef_cells


def read_record(path):
    cells = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"check hold buffers: FAIL, {path} line {number} is not 'instance master'")
        cells.append((words[0].replace("\\", ""), words[1]))
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/final/drava_trg.def")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--records", nargs="+", action="extend", required=True,
                    help="files of the stages that ran hold repair, one 'instance master' a line")
parser.add_argument("--limit-pct", type=float, default=10.0)
args = parser.parse_args()

# Read the records of every hold repair
failures = []
recorded = {}
stage_counts = {}
for path in args.records:
    stage = os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))
    if not os.path.isfile(path):
        print(f"check hold buffers: no record {path}")
        failures.append(f"record {stage} is missing")
        continue
    cells = read_record(path)
    stage_counts[stage] = len(cells)
    for name, master in cells:
        recorded.setdefault(name, stage)
    print(f"check hold buffers: {len(cells):6d} cells recorded in {path}")

# Read the views and the placed cells
print(f"check hold buffers: reading {args.def_file}")
cells = read_lef_cells(args.lef)
components = dict(read_components(args.def_file))

# Sum standard-cell area and the area of the recorded cells that stand in the layout
cell_area = 0.0
for name, master in components.items():
    if master not in cells:
        sys.exit(f"check hold buffers: FAIL, no LEF for {master} ({name})")
    if is_standard_cell(cells[master]["class"]):
        cell_area += cells[master]["area"]

hold_area = 0.0
stage_area = defaultdict(float)
stage_found = defaultdict(int)
masters = defaultdict(int)
missing = []
for name, stage in recorded.items():
    if name not in components:
        missing.append(name)
        continue
    master = components[name]
    area = cells[master]["area"]
    hold_area += area
    stage_area[stage] += area
    stage_found[stage] += 1
    masters[master] += 1
if missing:
    failures.append(f"{len(missing)} recorded hold cells are not in the layout, such as {', '.join(sorted(missing)[:5])}")

# Report the figures
share = 100.0 * hold_area / cell_area if cell_area else 100.0
print(f"check hold buffers: standard-cell area {cell_area:.1f} um2 without taps, fill and decap")
print(f"check hold buffers: {len(recorded)} recorded hold cells, {len(recorded) - len(missing)} in the layout, {hold_area:.1f} um2")
for stage in stage_counts:
    print(f"check hold buffers:   {stage:32s} {stage_found[stage]:6d} of {stage_counts[stage]:6d} recorded,"
          f" {stage_area[stage]:7.1f} um2, {100.0 * stage_area[stage] / cell_area if cell_area else 0.0:.2f}%")
for master, count in sorted(masters.items(), key=lambda item: -item[1]):
    print(f"check hold buffers:   {count:6d} {master}")
print(f"check hold buffers: hold_buffer_area_pct {share:.2f} (limit below {args.limit_pct:.0f})")

if cell_area == 0.0:
    failures.append("no standard-cell area")
elif share >= args.limit_pct:
    failures.append(f"hold cells take {share:.2f}% of the standard-cell area")
if failures:
    for failure in failures:
        print(f"check hold buffers: {failure}")
    print("check hold buffers: FAIL")
    sys.exit(1)
print("check hold buffers: PASS")
