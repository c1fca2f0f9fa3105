#!/usr/bin/env python3
# Splice of the ECO nets' wiring

import argparse
import sys

from def_statements import split_net, statements, units, wire_lengths

parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True, help="DEF of the edited layout, without wires on the listed nets")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="file of the nets to take from the routing session")
parser.add_argument("--out", required=True)
args = parser.parse_args()

names = [line.strip() for line in open(args.nets) if line.strip()]
wanted = set(names)

# Read the routed nets and any via that they bring
print(f"eco splice: reading {args.routed}")
routed = {}
routed_vias = {}
for section, name, text in statements(args.routed, ("NETS", "VIAS")):
    if section == "NETS" and name in wanted:
        routed[name] = text
    elif section == "VIAS":
        routed_vias[name] = text
missing = wanted - set(routed)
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
        out.write(text)
if added_vias:
    sys.exit(f"eco splice: FAIL, the routing session made vias of its own ({' '.join(added_vias)}), "
             "which the VIAS count of the spliced DEF does not hold")
if spliced != wanted:
    sys.exit(f"eco splice: FAIL, {' '.join(sorted(wanted - spliced))} not found in {args.edited}")

# Report the new wire
scale = units(args.edited)
total = sum(lengths.values())
by_layer = ", ".join(f"{layer} {lengths[layer] / scale:.1f}" for layer in sorted(lengths))
print(f"eco splice: {len(spliced)} nets spliced, {total / scale:.1f} um of wire ({by_layer} um)")
