#!/usr/bin/env python3
# Abstract check against the final DEF

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", default="build/views/drava_trg.lef")
parser.add_argument("--def", dest="def_file", default="build/final/drava_trg.def")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--work", default="build/views/check_abstract")
parser.add_argument("--top-layer", default="M9")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"check abstract: FAIL {message}")


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def read_abstract(path):
    macro = {"size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": set()}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin is not None:
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            pin["shapes"].add((layer, box))
    return macro


def transform(box, origin, orientation):
    # Turn a pin shape about its origin, then move it to the placement
    x1, y1, x2, y2 = box
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(origin[0] + x for x, _ in corners)
    ys = sorted(origin[1] + y for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_layout(path):
    design = {"scale": 1000, "die": None, "pins": {}, "layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["scale"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = tuple(numbers[:4])
        elif re.match(r"^(PINS|NETS|SPECIALNETS) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section == "PINS":
            statement += " " + stripped
            if stripped.endswith(";"):
                read_pin(design, statement)
                statement = ""
        elif section in ("NETS", "SPECIALNETS"):
            design["layers"].update(re.findall(r"\b(M\d+)\b", stripped))
    return design


def read_pin(design, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    scale = 1000.0 / design["scale"]
    boxes = []
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            boxes.append((words[index + 1], tuple(numbers[:4])))
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            orientation = words[index + 5]
            for layer, box in boxes:
                placed = transform(box, origin, orientation)
                pin["shapes"].add((layer, tuple(round(value * scale) for value in placed)))
            boxes = []
    design["pins"][words[1].replace("\\", "")] = pin


def side(box, width, height):
    x1, y1, x2, y2 = box
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


# Read both views
print(f"check abstract: reading {args.lef} and {args.def_file}")
for path in (args.lef, args.def_file):
    if not os.path.exists(path):
        print(f"check abstract: FAIL no file {path}")
        sys.exit(1)
abstract = read_abstract(args.lef)
layout = read_layout(args.def_file)
if abstract["size"] is None or layout["die"] is None:
    print("check abstract: FAIL no outline in the abstract or the DEF")
    sys.exit(1)

# Compare the outline
die = layout["die"]
scale = layout["scale"]
width = round((die[2] - die[0]) * 1000 / scale)
height = round((die[3] - die[1]) * 1000 / scale)
size = tuple(round(value * 1000) for value in abstract["size"])
print(f"check abstract: outline {size[0] / 1000} x {size[1] / 1000} um, DEF die {width / 1000} x {height / 1000} um")
if size != (width, height) or die[:2] != (0, 0):
    fail(f"outline {abstract['size']} differs from the DEF die {die}")

# Compare the pins by name, direction, use, layer and position
lef_names = set(abstract["pins"])
def_names = set(layout["pins"])
for name in sorted(def_names - lef_names):
    fail(f"pin {name} of the DEF is missing from the abstract")
for name in sorted(lef_names - def_names):
    fail(f"pin {name} of the abstract is not in the DEF")
sides = {}
for name in sorted(lef_names & def_names):
    lef_pin = abstract["pins"][name]
    def_pin = layout["pins"][name]
    if lef_pin["direction"] != def_pin["direction"]:
        fail(f"pin {name} is {lef_pin['direction']} in the abstract and {def_pin['direction']} in the DEF")
    if lef_pin["use"] != def_pin["use"]:
        fail(f"pin {name} has use {lef_pin['use']} in the abstract and {def_pin['use']} in the DEF")
    if lef_pin["shapes"] != def_pin["shapes"]:
        fail(f"pin {name} has shapes {sorted(lef_pin['shapes'])[:2]} in the abstract and {sorted(def_pin['shapes'])[:2]} in the DEF")
    if lef_pin["use"] == "SIGNAL":
        for layer, box in lef_pin["shapes"]:
            lef_side = side(box, width, height)
            sides[lef_side] = sides.get(lef_side, 0) + 1
            def_sides = {side(def_box, width, height) for _, def_box in def_pin["shapes"]}
            if lef_side not in def_sides:
                fail(f"pin {name} lies on the {lef_side} side in the abstract and {def_sides} in the DEF")
    else:
        layers = {layer for layer, _ in lef_pin["shapes"]}
        if not layers or not layers <= {"M8", "M9"}:
            fail(f"supply pin {name} is on {sorted(layers)}, not on M9 or M8")
signal_pins = sum(1 for pin in abstract["pins"].values() if pin["use"] == "SIGNAL")
print(f"check abstract: {signal_pins} signal pins, by side {dict(sorted(sides.items()))}")
supplies = {name: pin["use"] for name, pin in abstract["pins"].items() if pin["use"] != "SIGNAL"}
print(f"check abstract: supply pins {supplies}")
if supplies.get("VDD") != "POWER" or supplies.get("VSS") != "GROUND":
    fail(f"supply pins are {supplies}, not VDD as POWER and VSS as GROUND")

# Check the obstructions of every metal layer in use up to the top one
top = metal_index(args.top_layer)
used = {layer for layer in layout["layers"] if metal_index(layer) and metal_index(layer) <= top}
blocked = {layer for layer in abstract["obstructions"] if metal_index(layer)}
print(f"check abstract: layers in use {sorted(used, key=metal_index)}, blocked {sorted(blocked, key=metal_index)}")
for layer in sorted(used - blocked, key=metal_index):
    fail(f"layer {layer} is used by the block but has no obstruction")

# Read the abstract in the place-and-route tool
os.makedirs(args.work, exist_ok=True)
script = os.path.join(args.work, "read_abstract.tcl")
log_file = os.path.join(args.work, "read_abstract.log")
with open(script, "w") as handle:
    handle.write(f"read_lef {os.path.abspath(args.tech_lef)}\n")
    handle.write(f"read_lef {os.path.abspath(args.lef)}\n")
    handle.write("set found 0\n")
    handle.write("foreach lib [[ord::get_db] getLibs] {\n")
    handle.write("  foreach master [$lib getMasters] {\n")
    handle.write("    if {[$master isBlock]} {\n")
    handle.write("      puts \"read abstract: [$master getName] [llength [$master getMTerms]] pins\"\n")
    handle.write("      incr found\n")
    handle.write("    }\n")
    handle.write("  }\n")
    handle.write("}\n")
    handle.write("if {!$found} { puts \"read abstract: no block\" }\n")
views_run = os.environ.get("VIEWS_RUN", "").split()
if not views_run:
    fail("VIEWS_RUN is not set, so the abstract was not read by the tool")
else:
    print("check abstract: reading the abstract in the place-and-route tool")
    with open(log_file, "w") as log:
        status = subprocess.call(views_run + [script], stdout=log, stderr=subprocess.STDOUT)
    text = open(log_file).read()
    problems = [line for line in text.splitlines() if re.search(r"\b(ERROR|Error|WARNING)\b", line)]
    for line in problems[:10]:
        print(f"check abstract:   {line}")
    read_lines = [line for line in text.splitlines() if line.startswith("read abstract:")]
    for line in read_lines:
        print(f"check abstract:   {line}")
    if status != 0 or problems or not any(" pins" in line for line in read_lines):
        fail(f"the tool did not read the abstract cleanly (exit {status}, {len(problems)} errors or warnings), see {log_file}")

if failures:
    print(f"check abstract: FAIL, {len(failures)} faults")
    sys.exit(1)
print("check abstract: PASS")
