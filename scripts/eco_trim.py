#!/usr/bin/env python3
# Trim of the ECO nets that lose pins

import argparse
import re
import sys

from def_statements import split_net, statements, units
from def_wiring import (connections, contacts, join_wiring, pieces, pin_boxes, plain, read_cells, read_def_vias,
                        read_macros, read_tech, read_widths, touches)

parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True, help="DEF of the edited layout, with the start wiring on every net")
parser.add_argument("--moves", required=True, help="pins that the edit moved, one per line")
parser.add_argument("--nets", required=True, help="file of the new nets")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
parser.add_argument("--frozen", nargs="+", required=True, help="layers that must not change")
parser.add_argument("--join-length", type=int, default=144, help="shortest wire for a branch to join, in DEF units")
parser.add_argument("--out", required=True, help="DEF with the trimmed nets")
parser.add_argument("--trimmed", required=True, help="report of the removed paths")
parser.add_argument("--handed", required=True, help="report of the paths handed to the new owner of a lost pin")
parser.add_argument("--branches", required=True, help="list of the branches to route, each with its pins and join")
parser.add_argument("--route-nets", required=True, help="list of the nets to route whole")
parser.add_argument("--reroute", nargs="*", default=[], help="nets that lose pins and are routed again whole")
args = parser.parse_args()

# Read the new nets and the pin moves
new_nets = [line.strip() for line in open(args.nets) if line.strip()]
lost = {}
gained = {}
owner = {}
for line in open(args.moves):
    words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
    if not words:
        continue
    kind, net, cell, pin = words
    if kind == "added":
        owner[(plain(cell), pin)] = net
    if net not in new_nets:
        (lost if kind == "removed" else gained).setdefault(net, []).append((plain(cell), pin))
edited_nets = set(lost) | set(gained)
needed_nets = edited_nets | set(new_nets)
print(f"eco trim: {len(lost)} nets lose pins, {len(gained)} nets gain pins")

# Read the edited nets, their cells and the vias
tech_layers, vias = read_tech(args.tech_lef)
read_def_vias(args.edited, vias)
frozen = set(args.frozen)
unknown = frozen - set(tech_layers)
if unknown:
    sys.exit(f"eco trim: FAIL, {' '.join(sorted(unknown))} not in {args.tech_lef}")
texts = {}
for section, name, text in statements(args.edited, ("NETS",)):
    if section == "NETS" and name in needed_nets:
        texts[name] = text
missing = edited_nets - set(texts)
if missing:
    sys.exit(f"eco trim: FAIL, no net {' '.join(sorted(missing))} in {args.edited}")
scale = units(args.edited)
macros = read_macros(args.lef, scale)
needed = set()
for name in needed_nets:
    needed |= {cell for cell, pin in connections(split_net(texts[name])[0])}
    needed |= {cell for cell, pin in lost.get(name, [])}
cells = read_cells(args.edited, needed)


def boxes_of(cell, pin):
    boxes = pin_boxes(macros, cells[cell], pin)
    if not boxes:
        sys.exit(f"eco trim: FAIL, no shape for pin {cell}/{pin}")
    return boxes


# Find the paths that lead only to lost pins
# A path goes once it touches no kept pin and meets the remaining paths at one place only, so that a via
# on a wire that runs on past the lost pin goes and the wire stays. Patches do not count as neighbours
# and go with the last path that they touch.
def exclusive(parts, neighbours, start, stops, absent):
    removed = set()
    queue = list(start)
    while queue:
        index = queue.pop()
        if index in removed or index in stops or parts[index]["patch"]:
            continue
        remaining = [other for other in neighbours[index] if other not in removed and other not in absent]
        places = set()
        for other in remaining:
            if not parts[other]["patch"]:
                places |= neighbours[index][other]
        if len(places) > 1:
            continue
        removed.add(index)
        queue.extend(remaining)
    for index in range(len(parts)):
        if parts[index]["patch"] and index not in removed:
            if not [other for other in neighbours[index]
                    if other not in removed and other not in absent and not parts[other]["patch"]]:
                removed.add(index)
    return removed - absent


def reach(start, allowed, neighbours):
    found = set(start) & allowed
    queue = list(found)
    while queue:
        for other in neighbours[queue.pop()]:
            if other in allowed and other not in found:
                found.add(other)
                queue.append(other)
    return found


# Trim each net that loses pins
# A branch to a lost pin that climbs onto a frozen layer cannot go, since its vias and wires above M3 must stay.
# It goes instead with the pin to the pin's new net, together with the wires below that hold its vias,
# and is cut from the old net at the first via or wire on M3 or below past them. The new net is routed to that cut.
wirings = {}
report = []
handed_report = []
handovers = {}
for name in sorted(lost):
    connection_text, wiring = split_net(texts[name])
    kept_pins = connections(connection_text)
    kept_boxes = [box for cell, pin in kept_pins for box in boxes_of(cell, pin)] if len(kept_pins) > 1 else []
    parts = pieces(wiring, vias)
    count = len(parts)
    neighbours = [dict() for _ in parts]
    for index in range(count):
        for other in range(index + 1, count):
            meeting = contacts(parts[index]["boxes"], parts[other]["boxes"])
            if meeting:
                neighbours[index][other] = meeting
                neighbours[other][index] = meeting
    is_frozen = {index for index in range(count) if parts[index]["layers"] & frozen}
    at_kept_pin = {index for index in range(count) if touches(parts[index]["boxes"], kept_boxes)}
    removed = set()
    handed = set()
    for cell, pin in lost[name]:
        start = [index for index in range(count) if touches(parts[index]["boxes"], boxes_of(cell, pin))]
        branch = exclusive(parts, neighbours, start, at_kept_pin, removed | handed)
        if not branch & is_frozen:
            removed |= branch
            continue
        new_owner = owner.get((cell, pin))
        if new_owner not in new_nets:
            sys.exit(f"eco trim: FAIL, the branch of {name} to {cell}/{pin} climbs onto frozen layers,"
                     f" and the pin goes to no new net that could take it")
        pin_side = reach(start, branch - is_frozen, neighbours)
        frozen_side = reach({other for index in pin_side for other in neighbours[index]}, branch & is_frozen,
                            neighbours)
        holders = {other for index in frozen_side for other in neighbours[index]} & branch - frozen_side
        given = pin_side | frozen_side | holders
        cuts = set()
        for index in holders - pin_side:
            for other in neighbours[index]:
                if other not in given and not parts[other]["patch"]:
                    cuts |= {place for place in neighbours[index][other] if place[0] in parts[index]["layers"]
                             and place[0].startswith("M")}
        if len(cuts) != 1 or given & at_kept_pin:
            sys.exit(f"eco trim: FAIL, the branch of {name} to {cell}/{pin} cannot be cut at one place")
        cut = cuts.pop()
        layer, x1, y1, x2, y2 = cut
        handovers.setdefault(new_owner, []).append(([parts[index] for index in sorted(given)], cut))
        for index in sorted(given):
            handed_report.append(f"{name} {new_owner} {parts[index]['text']}")
        removed |= branch - given
        handed |= given
        print(f"eco trim: {name} hands {len(given)} paths to {new_owner} with {cell}/{pin}, cut on {layer}"
              f" at ({x1 / scale:.3f} {y1 / scale:.3f})")

    # Drop what is left of a net when it keeps no wire to join, or when it is to be routed again
    kept = [index for index in range(count) if index not in removed and index not in handed]
    if name in args.reroute:
        removed |= set(kept)
        kept = []
    if not any(re.fullmatch(r"\S+ \( \S+ \S+ \) \( \S+ \S+ \)", parts[index]["text"]) for index in kept):
        removed |= set(kept)
        kept = []
    if any(parts[index]["layers"] & frozen for index in removed):
        sys.exit(f"eco trim: FAIL, {name} would lose wiring on frozen layers")

    # Refuse a lost pin that the kept wiring still touches
    for cell, pin in lost[name]:
        if any(touches(parts[index]["boxes"], boxes_of(cell, pin)) for index in kept):
            sys.exit(f"eco trim: FAIL, the kept wiring of {name} still touches {cell}/{pin}")
    layers = sorted({layer for index in removed for layer in parts[index]["layers"]}, key=tech_layers.index)
    lost_names = " ".join(f"{cell}/{pin}" for cell, pin in lost[name])
    print(f"eco trim: {name} loses {lost_names}, {len(removed)} of {count} paths removed"
          f" ({' '.join(layers) if layers else 'none'}), {len(handed)} handed over, {len(kept)} kept")
    for index in sorted(removed):
        report.append(f"{name} {parts[index]['text']}")
    wirings[name] = [parts[index] for index in kept]

# Give each new net the paths handed to it
for name, given in handovers.items():
    wirings[name] = [part for paths, cut in given for part in paths]

# Pick for each net that gains pins the wire where its branch joins
# The nearest M2 or M3 wire of the kept wiring that is long enough to give the router room is taken,
# and the routing session offers its shape to the branch as a pin. A new net that took a branch over
# joins it at the cut.
widths = read_widths(args.tech_lef, scale)
branches = []
route_nets = []


def join_wire(name, targets):
    candidates = []
    paths = wirings[name] if name in wirings else pieces(split_net(texts[name])[1], vias)
    for part in paths:
        match = re.fullmatch(r"(M2|M3) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", part["text"])
        if not match:
            continue
        layer, x1, y1 = match.group(1), int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        x1, x2 = sorted((x1, x2))
        y1, y2 = sorted((y1, y2))
        distance = sum(max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2) for x, y in targets)
        short = (x2 - x1) + (y2 - y1) < args.join_length
        half = widths[layer] // 2
        candidates.append((short, distance, layer, x1 - half, y1 - half, x2 + half, y2 + half))
    if not candidates:
        return None
    return min(candidates)[1:]


def centre(cell, pin):
    layer, x1, y1, x2, y2 = boxes_of(cell, pin)[0]
    return (x1 + x2) / 2, (y1 + y2) / 2


unknown = set(args.reroute) - set(lost)
if unknown:
    sys.exit(f"eco trim: FAIL, {' '.join(sorted(unknown))} to be routed again but losing no pin")
for name in sorted(set(args.reroute) - set(gained)):
    route_nets.append(name)
    print(f"eco trim: {name} is routed again whole")
for name in sorted(gained):
    pins = gained[name]
    targets = [centre(cell, pin) for cell, pin in pins]
    join = join_wire(name, targets)
    if join is None:
        route_nets.append(name)
        print(f"eco trim: {name} gains {' '.join(f'{cell}/{pin}' for cell, pin in pins)} and keeps no wire,"
              " routed whole")
        continue
    distance, *box = join
    branches.append(" ".join([name, f"{name}__eco", *map(str, box), *[word for pin in pins for word in pin]]))
    print(f"eco trim: {name} gains {' '.join(f'{cell}/{pin}' for cell, pin in pins)},"
          f" joined on {box[0]} at ({box[1] / scale:.3f} {box[2] / scale:.3f}), {distance / scale:.1f} um away")
for name in new_nets:
    if name not in handovers:
        route_nets.append(name)
        continue
    if len(handovers[name]) != 1:
        sys.exit(f"eco trim: FAIL, {name} takes more than one branch over")
    given, (layer, x1, y1, x2, y2) = handovers[name][0]
    half = widths[layer] // 2
    given_boxes = [box for part in given for box in part["boxes"]]
    pins = [pin for pin in connections(split_net(texts[name])[0]) if not touches(boxes_of(*pin), given_boxes)]
    box = [layer, x1 - half, y1 - half, x2 + half, y2 + half]
    branches.append(" ".join([name, f"{name}__eco", *map(str, box), *[word for pin in pins for word in pin]]))
    print(f"eco trim: {name} joins the wiring it took over at ({x1 / scale:.3f} {y1 / scale:.3f}) on {layer}")

# Write the layout with the trimmed nets
with open(args.out, "w") as out:
    for section, name, text in statements(args.edited, ("NETS",)):
        if section == "NETS" and name in wirings:
            wiring = "\n      " + join_wiring(wirings[name]) if wirings[name] else ""
            text = "    " + split_net(text)[0] + wiring + " ;\n"
        out.write(text)
for path, lines in ((args.trimmed, report), (args.handed, handed_report), (args.branches, branches),
                    (args.route_nets, route_nets)):
    with open(path, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))
print(f"eco trim: wrote {args.out}, {len(report)} paths removed, {len(handed_report)} handed over,"
      f" {len(branches)} branches and {len(route_nets)} whole nets to route")
