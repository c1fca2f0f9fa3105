# Wiring of DEF nets as pieces, with cell pins

import re

from def_statements import normal, statements


# List the routing and cut layers in order, and the layers of each LEF via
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


# Read the default wire width of each routing layer, in DEF units
def read_widths(path, scale):
    widths = {}
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * scale)
    return widths


# Add the layers of the vias that a DEF defines
def read_def_vias(path, vias):
    for section, name, text in statements(path, ("VIAS",)):
        if section != "VIAS":
            continue
        flat = normal(text)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", flat)
        if match:
            vias[name] = set(match.groups())
        else:
            vias[name] = set(re.findall(r"\+ RECT (\S+)", flat))
    return vias


# Read the pin rectangles and size of every macro, in DEF units
def read_macros(paths, scale):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0, 0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                box = [round(float(word) * scale) for word in words[1:5]]
                macro["pins"][pin].append((layer, box[0], box[1], box[2], box[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macros


# Read the master, origin and orientation of the cells named
def read_cells(path, names):
    cells = {}
    for section, name, text in statements(path, ("COMPONENTS",)):
        if section == "COMPONENTS" and plain(name) in names:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            cells[plain(name)] = (text.split()[2], int(match.group(1)), int(match.group(2)), match.group(3))
    return cells


def plain(name):
    return name.replace("\\", "")


# Place a pin's rectangles by the cell's orientation
def pin_boxes(macros, cell, pin):
    master, x, y, orient = cell
    width, height = macros[master]["size"]
    boxes = []
    for layer, x1, y1, x2, y2 in macros[master]["pins"].get(pin, []):
        if orient in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orient in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        if orient not in ("N", "S", "FN", "FS"):
            raise ValueError(f"orientation {orient} of {master} is not handled")
        boxes.append((layer, x + x1, y + y1, x + x2, y + y2))
    return boxes


# Read the connections of a net statement as (cell, pin) pairs
def connections(text):
    return [(plain(cell), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", text) if cell != "PIN"]


# Split a wiring into its paths, each with the boxes it covers on each layer
# A wire is taken along its centre line and a via at its point, which is enough to tell what touches what.
def pieces(wiring, vias):
    parts = []
    for text in re.split(r" (?:\+ (?:ROUTED|FIXED|COVER)|NEW) ", " " + wiring):
        text = text.strip()
        if not text:
            continue
        words = text.split()
        layer = words[0]
        boxes = []
        layers = {layer}
        patch = False
        previous = None
        tokens = re.findall(r"\( [^)]* \)|RECT \( [^)]* \)|\S+", " ".join(words[1:]))
        for token in tokens:
            if token.startswith("RECT"):
                patch = True
                boxes.append((layer, previous[0], previous[1], previous[0], previous[1]))
            elif token.startswith("("):
                values = token.strip("()").split()
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                if previous is None:
                    boxes.append((layer, x, y, x, y))
                else:
                    boxes.append((layer, min(x, previous[0]), min(y, previous[1]),
                                  max(x, previous[0]), max(y, previous[1])))
                previous = point
            elif token in vias:
                metals = sorted(vias[token] - {layer})
                for via_layer in vias[token]:
                    boxes.append((via_layer, previous[0], previous[1], previous[0], previous[1]))
                layers |= vias[token]
                routing = [name for name in metals if name.startswith("M")]
                if routing:
                    layer = routing[0]
            elif token in ("MASK", "VIRTUAL") or token.isdigit():
                continue
            else:
                raise ValueError(f"unknown word {token} in wiring '{text}'")
        parts.append({"text": text, "boxes": boxes, "layers": layers, "patch": patch})
    return parts


# Find where two sets of boxes meet
def contacts(boxes, others):
    found = set()
    for layer, x1, y1, x2, y2 in boxes:
        for other_layer, u1, v1, u2, v2 in others:
            if layer == other_layer and x1 <= u2 and u1 <= x2 and y1 <= v2 and v1 <= y2:
                found.add((layer, max(x1, u1), max(y1, v1), min(x2, u2), min(y2, v2)))
    return found


def touches(boxes, others):
    return bool(contacts(boxes, others))


# Join paths back into a wiring
def join_wiring(parts):
    if not parts:
        return ""
    return "+ ROUTED " + "\n      NEW ".join(part["text"] for part in parts)
