#!/usr/bin/env python3
# Splice of the ECO nets' wiring

import argparse
import re
import sys

from def_statements import split_net, statements, units, wire_lengths
from def_wiring import connections


# Read a path that is one straight wire as its layer and end points
def straight(text):
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", " ".join(text.split()))
    if not match:
        return None
    layer, x1, y1 = match.group(1), int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    return layer, (x1, y1), (x2, y2)


# Cut from the branch the length of wire that runs along a kept wire
# The router runs onto the wire that it joins, and wire laid twice on one track is a fault of the wiring check.
def clip(branch_paths, kept_paths):
    kept = [wire for wire in map(straight, kept_paths) if wire]
    clipped = []
    for text in branch_paths:
        wire = straight(text)
        dropped = False
        for layer, start, end in kept:
            if wire is None or dropped or wire[0] != layer:
                continue
            axis = 0 if wire[1][1] == wire[2][1] == start[1] == end[1] else \
                1 if wire[1][0] == wire[2][0] == start[0] == end[0] else None
            if axis is None:
                continue
            low, high = sorted((wire[1][axis], wire[2][axis]))
            kept_low, kept_high = sorted((start[axis], end[axis]))
            if kept_low <= low and high <= kept_high:
                dropped = True
                continue
            elif kept_low <= low <= kept_high:
                low = kept_high
            elif kept_low <= high <= kept_high:
                high = kept_low
            else:
                continue
            if low >= high:
                dropped = True
                continue
            first, second = list(wire[1]), list(wire[2])
            first[axis], second[axis] = low, high
            wire = (layer, tuple(first), tuple(second))
            text = f"{layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )"
        if not dropped:
            clipped.append(text)
    return clipped

parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True, help="DEF of the trimmed layout, without wires on the listed nets")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="file of the nets to take from the routing session")
parser.add_argument("--branches", required=True, help="file of the branch nets, each with its net and pins")
parser.add_argument("--out", required=True)
args = parser.parse_args()

names = [line.strip() for line in open(args.nets) if line.strip()]
wanted = set(names)
branches = {}
for line in open(args.branches):
    words = line.split()
    if words:
        branches[words[1]] = (words[0], set(zip(words[7::2], words[8::2])))
extended = {net: branch for branch, (net, pins) in branches.items()}

# Read the routed nets and any via that they bring
print(f"eco splice: reading {args.routed}")
routed = {}
routed_vias = {}
for section, name, text in statements(args.routed, ("NETS", "VIAS")):
    if section == "NETS" and (name in wanted or name in branches):
        routed[name] = text
    elif section == "VIAS":
        routed_vias[name] = text
missing = (wanted | set(branches)) - set(routed)
if missing:
    sys.exit(f"eco splice: FAIL, {len(missing)} nets are not ordinary nets of {args.routed}: {' '.join(sorted(missing))}")

# Copy the edited layout with the routed nets in place
# The connections must match, so that only wiring comes from the routing session.
print(f"eco splice: writing {args.out}")
spliced = set()
edited_vias = set()
added_vias = []
lengths = {}
with open(args.out, "w") as out:
    for section, name, text in statements(args.edited, ("NETS", "VIAS")):
        if section == "VIAS":
            edited_vias.add(name)
        elif section is None and text.startswith("END VIAS"):
            added_vias = [via for via in routed_vias if via not in edited_vias]
            for via in added_vias:
                out.write(routed_vias[via])
        elif section == "NETS" and name in wanted:
            old_connections, old_wiring = split_net(text)
            new_connections, new_wiring = split_net(routed[name])
            if old_connections != new_connections:
                sys.exit(f"eco splice: FAIL, {name} has other connections in {args.routed}")
            if old_wiring:
                sys.exit(f"eco splice: FAIL, {name} still has wires in {args.edited}")
            for layer, length in wire_lengths(new_wiring).items():
                lengths[layer] = lengths.get(layer, 0) + length
            text = routed[name]
            spliced.add(name)
        elif section == "NETS" and name in extended:
            branch = extended[name]
            branch_connections, branch_wiring = split_net(routed[branch])
            pins = branches[branch][1]
            old_connections, old_wiring = split_net(text)
            if set(connections(branch_connections)) != pins:
                sys.exit(f"eco splice: FAIL, {branch} has other connections in {args.routed}")
            if not pins <= set(connections(old_connections)):
                sys.exit(f"eco splice: FAIL, {name} lacks pins of {branch} in {args.edited}")
            if not branch_wiring:
                sys.exit(f"eco splice: FAIL, {branch} has no wire in {args.routed}")
            for layer, length in wire_lengths(branch_wiring).items():
                lengths[layer] = lengths.get(layer, 0) + length
            branch_paths = re.split(r" NEW ", re.sub(r"^\+ ROUTED ", "", branch_wiring.strip()))
            kept_paths = re.split(r" NEW ", re.sub(r"^\+ ROUTED ", "", old_wiring.strip())) if old_wiring else []
            paths = kept_paths + clip(branch_paths, kept_paths)
            wiring = "+ ROUTED " + "\n      NEW ".join(paths)
            text = f"    {old_connections}\n      {wiring} ;\n"
            spliced.add(branch)
        out.write(text)
if added_vias:
    sys.exit(f"eco splice: FAIL, the routing session made vias of its own ({' '.join(added_vias)}), "
             "which the VIAS count of the spliced DEF does not hold")
if spliced != wanted | set(branches):
    sys.exit(f"eco splice: FAIL, {' '.join(sorted((wanted | set(branches)) - spliced))} not found in {args.edited}")

# Report the new wire
scale = units(args.edited)
total = sum(lengths.values())
by_layer = ", ".join(f"{layer} {lengths[layer] / scale:.1f}" for layer in sorted(lengths))
print(f"eco splice: {len(wanted)} nets and {len(branches)} branches spliced,"
      f" {total / scale:.1f} um of wire ({by_layer} um)")
