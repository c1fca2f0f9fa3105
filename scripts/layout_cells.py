# Cell lists from LEF and DEF

import sys


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        in_pin = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"area": 0.0, "class": ""}
            elif macro is None:
                continue
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                in_pin = False
            elif words[0] == "END" and in_pin and len(words) > 1:
                in_pin = False
            elif words[0] == "CLASS" and not in_pin:
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
            elif words[0] == "SIZE":
                cells[macro]["area"] = float(words[1]) * float(words[3])
    return cells


def read_components(path):
    # Split the section into statements, since one component may span lines
    components = []
    text = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += " " + stripped
            if stripped.endswith(";"):
                words = text.split()
                if words and words[0] == "-":
                    components.append((words[1].replace("\\", ""), words[2]))
                text = ""
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return components


def is_standard_cell(kind):
    # Count logic only, without taps, fill and decap
    return kind.startswith("CORE") and kind not in ("CORE WELLTAP", "CORE SPACER")
