#!/usr/bin/env python3
# ECO layout against its start

import argparse
import sys

from def_statements import digest, split_net, statements, units, wire_layers, wire_lengths

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the released layout")
parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
parser.add_argument("--nets", required=True, help="file of the nets that the ECO rerouted")
parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of each via")
args = parser.parse_args()

names = set(line.strip() for line in open(args.nets) if line.strip())
faults = []


# List the routing and cut layers in order, and the layers of each via
def read_tech(path):
    layers = []
    vias = {}
    layer = None
    via = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and via is None and not line.startswith(" "):
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
            if layer not in layers:
                layers.append(layer)
        elif words[:1] == ["VIA"] and len(words) >= 2:
            via = words[1]
            vias[via] = set()
            layer = None
        elif via and words[:1] == ["LAYER"]:
            vias[via].add(words[1].rstrip(";"))
        elif via and words[:2] == ["END", via]:
            via = None
    return layers, vias


# Note a difference, and print the first ones
def fault(message):
    faults.append(message)
    if len(faults) <= 20:
        print(f"check eco layout: {message}")


# Digest every statement, and keep the listed nets and the lines outside the sections
def read(path):
    print(f"check eco layout: reading {path}")
    digests = {}
    listed = {}
    other_lines = []
    for section, name, text in statements(path):
        if section is None:
            words = text.split()
            # The net count changes with the new nets
            if words[:1] != ["NETS"]:
                other_lines.append(" ".join(words))
            continue
        digests.setdefault(section, {})[name] = digest(text)
        if section == "NETS" and name in names:
            listed[name] = text
    return digests, listed, other_lines


start, start_listed, start_lines = read(args.start)
eco, eco_listed, eco_lines = read(args.eco)

# Compare the header, rows and tracks
if start_lines != eco_lines:
    for old, new in zip(start_lines, eco_lines):
        if old != new:
            fault(f"header differs: '{old}' against '{new}'")
            break
    else:
        fault("header differs in length")

# Compare cells, pins, vias, rules and the power grid statement by statement
for section in ("COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES", "SPECIALNETS"):
    old = start.get(section, {})
    new = eco.get(section, {})
    removed = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    for name in removed[:5]:
        fault(f"{section}: {name} removed")
    for name in added[:5]:
        fault(f"{section}: {name} added")
    for name in changed[:5]:
        fault(f"{section}: {name} differs")
    state = "identical" if not (removed or added or changed) else \
        f"{len(removed)} removed, {len(added)} added, {len(changed)} changed"
    print(f"check eco layout: {section} {len(old)} in the start, {state}")

# Compare every net that the ECO did not reroute
old_nets = start.get("NETS", {})
new_nets = eco.get("NETS", {})
held = 0
for name, value in old_nets.items():
    if name in names:
        continue
    if name not in new_nets:
        fault(f"net {name} removed")
    elif new_nets[name] != value:
        fault(f"net {name} differs, connections or wiring")
    else:
        held += 1
for name in new_nets:
    if name not in old_nets and name not in names:
        fault(f"net {name} added but not listed")
for name in names:
    if name not in new_nets:
        fault(f"listed net {name} missing")
print(f"check eco layout: {held} of {len(old_nets) - len(names & set(old_nets))} held nets identical")

# Report the rerouted wiring and the masks that it changes
# A via changes its cut and both metal layers, and removed wire changes its layers as much as new wire does.
tech_layers, tech_vias = read_tech(args.tech_lef)
scale = units(args.eco)
old_length = 0
new_length = 0
new_layers = set()
changed_masks = set()
for name in sorted(names):
    old_wiring = split_net(start_listed[name])[1] if name in start_listed else ""
    new_wiring = split_net(eco_listed[name])[1] if name in eco_listed else ""
    old_length += sum(wire_lengths(old_wiring).values())
    new_length += sum(wire_lengths(new_wiring).values())
    new_layers |= wire_layers(new_wiring)
    for used in wire_layers(old_wiring) | wire_layers(new_wiring):
        if used in tech_vias:
            changed_masks |= tech_vias[used]
        elif used in tech_layers:
            changed_masks.add(used)
        else:
            fault(f"{name} uses {used}, which the technology LEF does not define")
print(f"check eco layout: {len(names)} nets rerouted, {len(names - set(old_nets))} of them new,"
      f" {old_length / scale:.1f} um of wire before and {new_length / scale:.1f} um after,"
      f" {(new_length - old_length) / scale:+.1f} um")
print(f"check eco layout: layers of the new wiring {' '.join(sorted(new_layers))}")
print(f"check eco layout: layers changed {' '.join(layer for layer in tech_layers if layer in changed_masks)}")
print(f"check eco layout: layers unchanged {' '.join(layer for layer in tech_layers if layer not in changed_masks)}")

if faults:
    print(f"check eco layout: FAIL, {len(faults)} differences")
    sys.exit(1)
print("check eco layout: PASS")
