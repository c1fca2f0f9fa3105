#!/usr/bin/env python3
# ECO wiring against its start, below the frozen layers

import argparse
import re
import sys

from def_statements import digest, normal, split_net, statements, units, wire_layers, wire_lengths
from def_wiring import connections, pieces, read_def_vias, read_tech

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the released layout")
parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
parser.add_argument("--nets", required=True, help="file of the new nets")
parser.add_argument("--moves", required=True, help="pins that the edit moved, one per line")
parser.add_argument("--trimmed", required=True, help="paths that the trim removed, one per line after the net")
parser.add_argument("--handed", required=True, help="paths that the trim handed to a new net, after both nets")
parser.add_argument("--frozen", nargs="+", required=True, help="layers that the ECO must not change")
parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layer order and the layers of each via")
args = parser.parse_args()

new_names = set(line.strip() for line in open(args.nets) if line.strip())
lost = {}
gained = {}
for line in open(args.moves):
    words = [word.strip("{}").replace("\\", "") for word in re.findall(r"\{[^}]*\}|\S+", line)]
    if words:
        (lost if words[0] == "removed" else gained).setdefault(words[1], set()).add((words[2], words[3]))
edited_names = (set(lost) | set(gained)) - new_names
handed_from = {}
handed_to = {}
for line in open(args.handed):
    if line.strip():
        old_net, new_net, path = line.split(None, 2)
        handed_from.setdefault(old_net, []).append(normal(path))
        handed_to.setdefault(new_net, []).append(normal(path))
names = new_names | edited_names
trimmed = {}
for line in open(args.trimmed):
    if line.strip():
        net, path = line.split(None, 1)
        trimmed.setdefault(net, []).append(normal(path))
faults = []


# Note a difference, and print the first ones
def fault(message):
    faults.append(message)
    if len(faults) <= 20:
        print(f"check eco layout: {message}")


# Split the layers into the frozen ones and those below them
# Every layer from the lowest frozen one up is left to the sign-off, which holds it to the start.
tech_layers, tech_vias = read_tech(args.tech_lef)
unknown = [layer for layer in args.frozen if layer not in tech_layers]
if unknown:
    print(f"check eco layout: FAIL, frozen layers {' '.join(unknown)} are not in {args.tech_lef}")
    sys.exit(1)
first_frozen = min(tech_layers.index(layer) for layer in args.frozen)
lowest_frozen = tech_layers[first_frozen]
low_layers = set(tech_layers[:first_frozen])
print(f"check eco layout: held wiring compared on {' '.join(l for l in tech_layers if l in low_layers)}")
vias = read_def_vias(args.start, dict(tech_vias))
read_def_vias(args.eco, vias)


# Digest every net and via rule, and keep the listed nets
def read(path):
    print(f"check eco layout: reading {path}")
    digests = {}
    listed = {}
    for section, name, text in statements(path, ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS")):
        if section is None:
            continue
        digests.setdefault(section, {})[name] = digest(text)
        if section == "NETS" and name in names:
            listed[name] = text
    return digests, listed


# Read the texts of the named statements again, for a closer look
def read_texts(path, section, wanted):
    texts = {}
    if wanted:
        for found, name, text in statements(path, (section,)):
            if found == section and name in wanted:
                texts[name] = text
    return texts


start, start_listed = read(args.start)
eco, eco_listed = read(args.eco)


# Keep the paths of a wiring that touch a layer below the frozen ones
# Special wiring carries a width and a shape, so its paths are cut at NEW and take their layers from the
# first word and any via.
def low_paths(wiring, special=False):
    if special:
        kept = []
        for text in re.split(r" (?:\+ (?:ROUTED|FIXED|COVER)|NEW) ", " " + wiring):
            words = text.split()
            if not words:
                continue
            layers = {words[0]}
            for word in words:
                layers |= vias.get(word, set())
            if layers & low_layers:
                kept.append(" ".join(words))
        return sorted(kept)
    return sorted(normal(part["text"]) for part in pieces(wiring, vias) if part["layers"] & low_layers)


# Compare the via rules and non-default rules that draw the low wiring
low_vias = {name for name, layers in vias.items() if layers & low_layers}
for section, wanted in (("VIAS", low_vias), ("NONDEFAULTRULES", None)):
    old = {name: value for name, value in start.get(section, {}).items() if wanted is None or name in wanted}
    new = {name: value for name, value in eco.get(section, {}).items() if wanted is None or name in wanted}
    changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    for name in changed[:5]:
        fault(f"{section}: {name} differs")
    state = "identical" if not changed else f"{len(changed)} differ"
    print(f"check eco layout: {section} {len(old)} that draw below the frozen layers, {state}")

# Compare the power grid below the frozen layers
changed = [name for name, value in start.get("SPECIALNETS", {}).items()
           if eco.get("SPECIALNETS", {}).get(name) != value]
start_special = read_texts(args.start, "SPECIALNETS", set(changed))
eco_special = read_texts(args.eco, "SPECIALNETS", set(changed))
for name in changed:
    if name not in eco_special:
        fault(f"special net {name} removed")
    elif low_paths(split_net(start_special[name])[1], True) != low_paths(split_net(eco_special[name])[1], True):
        fault(f"special net {name} differs below {lowest_frozen}")
for name in sorted(set(eco.get("SPECIALNETS", {})) - set(start.get("SPECIALNETS", {}))):
    fault(f"special net {name} added")
print(f"check eco layout: {len(start.get('SPECIALNETS', {}))} special nets, {len(changed)} differ in any layer")

# Compare every net that the ECO did not edit
# A net that differs anywhere is read again and compared path by path on the low layers only.
old_nets = start.get("NETS", {})
new_nets = eco.get("NETS", {})
differing = set()
for name, value in old_nets.items():
    if name in names:
        continue
    if name not in new_nets:
        fault(f"net {name} removed")
    elif new_nets[name] != value:
        differing.add(name)
for name in new_nets:
    if name not in old_nets and name not in names:
        fault(f"net {name} added but not listed")
for name in names:
    if name not in new_nets:
        fault(f"listed net {name} missing")
start_texts = read_texts(args.start, "NETS", differing)
eco_texts = read_texts(args.eco, "NETS", differing)
upper_only = 0
for name in sorted(differing):
    old_head, old_wiring = split_net(start_texts[name])
    new_head, new_wiring = split_net(eco_texts[name])
    if old_head != new_head:
        fault(f"net {name} differs in its connections")
    elif low_paths(old_wiring) != low_paths(new_wiring):
        fault(f"net {name} differs in its wiring below {lowest_frozen}")
    else:
        upper_only += 1
held = len(old_nets) - len(names & set(old_nets))
print(f"check eco layout: {held - len(differing)} of {held} held nets identical,"
      f" {upper_only} differ only from {lowest_frozen} up")

# Compare the edited nets path by path
# Each keeps its connections but for the moved pins, and its paths but for those that the trim removed
# or handed to a new net.
scale = units(args.eco)
changed_masks = set()


def masks(layers, name):
    found = set()
    for used in layers:
        if used in vias:
            found |= vias[used]
        elif used in tech_layers:
            found.add(used)
        else:
            fault(f"{name} uses {used}, which the technology LEF does not define")
    return found


def paths(text):
    return [normal(part["text"]) for part in pieces(split_net(text)[1], vias)]


for name in sorted(edited_names):
    if name not in start_listed or name not in eco_listed:
        fault(f"edited net {name} is missing")
        continue
    old_pins = set(connections(split_net(start_listed[name])[0]))
    new_pins = set(connections(split_net(eco_listed[name])[0]))
    expected = (old_pins - lost.get(name, set())) | gained.get(name, set())
    if new_pins != expected:
        fault(f"{name} connects {' '.join(sorted(f'{c}/{p}' for c, p in new_pins ^ expected))} against the moves")
    old_paths = paths(start_listed[name])
    new_paths = paths(eco_listed[name])
    removed = list(old_paths)
    for path in new_paths:
        if path in removed:
            removed.remove(path)
    added = list(new_paths)
    for path in old_paths:
        if path in added:
            added.remove(path)
    reported = trimmed.get(name, []) + handed_from.get(name, [])

    # Take a reported path that a net routed again whole drew anew in the same place as removed and added
    recreated = list(reported)
    for path in removed:
        if path in recreated:
            recreated.remove(path)
    recreated = [path for path in recreated if path in added or path in new_paths]
    for path in recreated:
        removed.append(path)
        added.append(path)
    if sorted(removed) != sorted(reported):
        fault(f"{name} lost {len(removed)} paths, and the trim reported {len(reported)}")
    for path in handed_from.get(name, []):
        if path in removed:
            removed.remove(path)
    removed_layers = set().union(*[pieces(path, vias)[0]["layers"] for path in removed])
    added_layers = set().union(*[pieces(path, vias)[0]["layers"] for path in added])
    touched = masks(removed_layers | added_layers, name)
    changed_masks |= touched
    for layer in sorted(touched & set(args.frozen)):
        fault(f"{name} changes the frozen layer {layer}")
    removed_masks = masks(removed_layers, name)
    added_masks = masks(added_layers, name)
    handed = len(handed_from.get(name, []))
    print(f"check eco layout: {name} keeps {len(old_paths) - len(removed) - handed} of {len(old_paths)} paths,"
          f" {len(removed)} removed ({' '.join(l for l in tech_layers if l in removed_masks) or 'none'}),"
          f" {handed} handed over,"
          f" {len(added)} added ({' '.join(l for l in tech_layers if l in added_masks) or 'none'})")

# Check the new nets, which take the handed paths whole
# A via changes its cut and both metal layers, and removed wire changes its layers as much as new wire does.
old_length = 0
new_length = 0
new_layers = set()
for name in sorted(names):
    old_wiring = split_net(start_listed[name])[1] if name in start_listed else ""
    new_wiring = split_net(eco_listed[name])[1] if name in eco_listed else ""
    old_length += sum(wire_lengths(old_wiring).values())
    new_length += sum(wire_lengths(new_wiring).values())
    if name in new_names:
        new_paths = paths(eco_listed[name]) if name in eco_listed else []
        for path in handed_to.get(name, []):
            if path in new_paths:
                new_paths.remove(path)
            else:
                fault(f"{name} lacks the path '{path}' handed to it")
        new_layers |= wire_layers(" NEW ".join(new_paths))
        touched = masks(wire_layers(" NEW ".join(new_paths)), name)
        changed_masks |= touched
        for layer in sorted(touched & set(args.frozen)):
            fault(f"{name} changes the frozen layer {layer}")
print(f"check eco layout: {len(new_names)} new nets and {len(edited_names)} edited nets,"
      f" {old_length / scale:.1f} um of wire before and {new_length / scale:.1f} um after,"
      f" {(new_length - old_length) / scale:+.1f} um")
print(f"check eco layout: {sum(map(len, handed_to.values()))} paths handed over unchanged to"
      f" {' '.join(sorted(handed_to)) or 'no net'}")
print(f"check eco layout: layers of the new wiring of the new nets {' '.join(sorted(new_layers))}")
print(f"check eco layout: layers changed by the listed nets"
      f" {' '.join(layer for layer in tech_layers if layer in changed_masks)}")

if faults:
    print(f"check eco layout: FAIL, {len(faults)} differences")
    sys.exit(1)
print("check eco layout: PASS")
