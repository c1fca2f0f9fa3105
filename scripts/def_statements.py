# DEF sections split into statements

import hashlib
import re

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


# Split the wanted sections into statements
# Every other line comes as section None, in file order, so that a copy of the file can be written.
def statements(path, wanted=SECTIONS):
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 2)
            if section is None:
                if len(words) > 1 and words[0] in SECTIONS and words[1].rstrip(";").isdigit():
                    section = words[0]
                yield None, None, line
                continue
            if words[:2] == ["END", section]:
                section = None
                yield None, None, line
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                name = text[0].split()[1]
                if section in wanted:
                    yield section, name, "".join(text)
                else:
                    yield None, None, "".join(text)
                text = []


# Read the units per micron
def units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in SECTIONS:
                break
    return 1000


# Compare statements without their line breaks
def normal(text):
    return " ".join(text.split())


def digest(text):
    return hashlib.sha1(normal(text).encode()).digest()


# Cut a net statement into its connections and its wiring
def split_net(text):
    flat = normal(text)
    match = re.search(r" \+ (ROUTED|FIXED|COVER|NOSHIELD) ", flat)
    if not match:
        return flat.rstrip(" ;"), ""
    return flat[:match.start()], flat[match.start():].rstrip(" ;")


# Sum the segments of a wiring by layer, in DEF units
def wire_lengths(wiring):
    lengths = {}
    for part in re.split(r" (?:\+ (?:ROUTED|FIXED|COVER)|NEW) ", " " + wiring):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return lengths


# Name the layers that carry wire or patches in a wiring, and its vias
def wire_layers(wiring):
    used = set()
    for part in re.split(r" (?:\+ (?:ROUTED|FIXED|COVER)|NEW) ", " " + wiring):
        words = part.split()
        if not words:
            continue
        if len(re.findall(r"\( \S+ \S+(?: \S+)? \)", part)) > 1 or "RECT" in words:
            used.add(words[0])
        if len(words) > 2 and words[-1] not in ("(", ")") and words[-2] == ")":
            used.add(words[-1])
    return used
