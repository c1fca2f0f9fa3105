#!/usr/bin/env python3
# Clock arrivals and timing models of two releases

import argparse
import bisect
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("part", choices=["arrivals", "models"])
parser.add_argument("--names", nargs=2, default=["A", "B"], metavar=("A", "B"))
parser.add_argument("--a", nargs="+", required=True, help="arrival tables, or the views folder, of release A")
parser.add_argument("--b", nargs="+", required=True, help="arrival tables, or the views folder, of release B")
parser.add_argument("--tolerance-ps", type=float, default=None,
                    help="largest difference allowed: of a mean arrival (15 ps if not given), or of a model table (none)")
parser.add_argument("--top", default="drava_trg")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--reference-transition", type=float, default=20.0,
                    help="transition in ps at which the tables are read for the reference column")
parser.add_argument("--table", default=None, help="write the table here as a list-table for the integration notes")
args = parser.parse_args()
name_a, name_b = args.names


class Failure(Exception):
    pass


class Difference(Failure):
    """Pins or arcs that only one model has; the shared arcs were still compared."""

    def __init__(self, message, rows):
        super().__init__(message)
        self.rows = rows


# Clock arrivals
ARRIVAL_COLUMNS = ["clock", "sinks", "corner", "pins", "mean_ps", "min_ps", "max_ps"]
REQUIRED_ROWS = [("clk_core", "registers"), ("hclk", "registers"), ("clk_core", "srams")]


def read_arrivals(paths):
    rows = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no arrival table {path}")
        header = None
        corners = set()
        for number, line in enumerate(open(path), 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != ARRIVAL_COLUMNS:
                    raise Failure(f"{path}:{number}: header is not {' '.join(ARRIVAL_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(ARRIVAL_COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields where {len(ARRIVAL_COLUMNS)} are expected")
            clock, sinks, corner = fields[:3]
            try:
                pins = int(fields[3])
                mean, low, high = (float(value) for value in fields[4:])
            except ValueError:
                raise Failure(f"{path}:{number}: not a number in '{line}'")
            if not low <= mean <= high or pins < 1:
                raise Failure(f"{path}:{number}: mean outside its range or no pins in '{line}'")
            if (clock, sinks, corner) in rows:
                raise Failure(f"{path}:{number}: {clock} {sinks} at {corner} given twice")
            rows[(clock, sinks, corner)] = (pins, mean, low, high)
            corners.add(corner)
        if header is None or not corners:
            raise Failure(f"{path} holds no arrivals")
        for corner in corners:
            for clock, sinks in REQUIRED_ROWS:
                if (clock, sinks, corner) not in rows:
                    raise Failure(f"{path} has no {clock} {sinks} at {corner}")
    return rows


def compare_arrivals():
    tolerance = 15.0 if args.tolerance_ps is None else args.tolerance_ps
    side_a = read_arrivals(args.a)
    side_b = read_arrivals(args.b)
    print(f"compare releases: arrivals of {name_a} from {' '.join(args.a)}")
    print(f"compare releases: arrivals of {name_b} from {' '.join(args.b)}")
    if set(side_a) != set(side_b):
        only = sorted(set(side_a) ^ set(side_b))
        raise Failure(f"the tables cover different clocks or corners: {only}")

    order = {"SS": 0, "TT": 1, "FF": 2}
    keys = sorted(side_a, key=lambda key: (key[0] != "clk_core", key[1], order.get(key[2], 9), key[2]))
    heading = ["Clock", "Sinks", "Corner", f"Pins {name_a}/{name_b}", f"Mean {name_a}", f"Mean {name_b}",
               f"{name_b} - {name_a}", f"Range {name_a}", f"Range {name_b}", "Verdict"]
    table = []
    misses = 0
    for key in keys:
        pins_a, mean_a, low_a, high_a = side_a[key]
        pins_b, mean_b, low_b, high_b = side_b[key]
        difference = mean_b - mean_a
        verdict = "ok" if abs(difference) <= tolerance else "MISS"
        misses += verdict != "ok"
        table.append([key[0], key[1], key[2], f"{pins_a}/{pins_b}", f"{mean_a:.1f}", f"{mean_b:.1f}",
                      f"{difference:+.2f}", f"{low_a:.1f} to {high_a:.1f}", f"{low_b:.1f} to {high_b:.1f}", verdict])
    print_table(heading, table)
    write_list_table(heading[:-1], [row[:-1] for row in table],
                     f"Mean clock arrival at the clock pins, release {name_a} against {name_b} (ps)")
    if misses:
        raise Failure(f"{misses} mean arrivals differ by more than {tolerance:.1f} ps")
    print(f"compare releases: PASS, every mean arrival within {tolerance:.1f} ps")


# Liberty reading
TOKEN = re.compile(r'(\s+|\\[ \t]*\r?\n|/\*.*?\*/|//[^\n]*)|("(?:[^"\\\n]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.children = []


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        if match.group(1) is None:
            tokens.append((match.group(2) or match.group(3) or match.group(4), position))
        position = match.end()
    return tokens


def parse_liberty(path):
    if not os.path.isfile(path):
        raise Failure(f"no timing model {path}")
    text = open(path).read()
    tokens = tokenize(text, path)
    index = 0

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def peek():
        if index >= len(tokens):
            raise Failure(f"{path}: ends inside a group")
        return tokens[index][0]

    def take(expected=None):
        nonlocal index
        peek()
        token, position = tokens[index]
        if expected is not None and token != expected:
            raise Failure(f"{where(position)}: '{expected}' expected, '{token}' found")
        index += 1
        return token

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        while True:
            token, position = tokens[index] if index < len(tokens) else (None, len(text))
            if token == "}" or token is None:
                return
            name = take()
            if not re.match(r"[A-Za-z_]", name):
                raise Failure(f"{where(position)}: '{name}' where an attribute or group name is expected")
            separator = take()
            if separator == ":":
                group.simple[name] = value(take())
                take(";")
            elif separator == "(":
                arguments = []
                while peek() != ")":
                    arguments.append(value(take()))
                    if peek() == ",":
                        take(",")
                take(")")
                if peek() == "{":
                    take("{")
                    child = Group(name, arguments)
                    statements(child)
                    take("}")
                    group.children.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise Failure(f"{where(position)}: ':' or '(' expected after '{name}'")

    top = Group("file", [])
    statements(top)
    if index != len(tokens):
        raise Failure(f"{where(tokens[index][1])}: unbalanced '}}'")
    libraries = [child for child in top.children if child.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def numbers(strings, what):
    try:
        return [float(word) for string in strings for word in re.split(r"[\s,]+", string.strip()) if word]
    except ValueError:
        raise Failure(f"{what}: not a number in {strings}")


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, point):
        # Multilinear between the two nearest index points on each axis, and linear beyond the ends
        def recurse(level, offset, stride_values):
            if level == len(self.axes):
                return stride_values[offset]
            axis = self.axes[level]
            stride = 1
            for later in self.axes[level + 1:]:
                stride *= len(later)
            if len(axis) == 1:
                return recurse(level + 1, offset, stride_values)
            segment = min(max(bisect.bisect_right(axis, point[level]) - 1, 0), len(axis) - 2)
            low, high = axis[segment], axis[segment + 1]
            weight = (point[level] - low) / (high - low)
            first = recurse(level + 1, offset + segment * stride, stride_values)
            second = recurse(level + 1, offset + (segment + 1) * stride, stride_values)
            return first + weight * (second - first)
        return recurse(0, 0, self.values)


def read_model(path):
    library = parse_liberty(path)
    units = (library.simple.get("time_unit"), library.complex.get("capacitive_load_unit", [[None]])[0])
    templates = {}
    for group in library.children:
        if group.kind == "lu_table_template" and group.arguments:
            variables = [group.simple[f"variable_{number}"] for number in (1, 2, 3) if f"variable_{number}" in group.simple]
            axes = [numbers(group.complex[f"index_{number}"][0], f"{path} template {group.arguments[0]}")
                    for number in range(1, len(variables) + 1) if f"index_{number}" in group.complex]
            templates[group.arguments[0]] = (variables, axes)
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells")

    pins = {}
    arcs = {}
    pin_groups = [group for group in cells[0].children if group.kind == "pin"]
    for bus in (group for group in cells[0].children if group.kind == "bus"):
        pin_groups += [group for group in bus.children if group.kind == "pin"]
    for pin in pin_groups:
        name = pin.arguments[0]
        pins[name] = (pin.simple.get("direction"), pin.simple.get("clock") == "true", pin.simple.get("capacitance"))
        for timing in (group for group in pin.children if group.kind == "timing"):
            key = (name, timing.simple.get("related_pin", ""), timing.simple.get("timing_type", "combinational"),
                   timing.simple.get("timing_sense", ""), timing.simple.get("sdf_cond", timing.simple.get("when", "")))
            occurrence = 1
            while key + (occurrence,) in arcs:
                occurrence += 1
            tables = {}
            for group in timing.children:
                what = f"{path} pin {name} arc {' '.join(filter(None, key[1:4]))} {group.kind}"
                if "values" not in group.complex:
                    raise Failure(f"{what} has no values")
                template = group.arguments[0] if group.arguments else "scalar"
                if template == "scalar":
                    variables, axes = [], []
                elif template in templates:
                    variables, axes = templates[template]
                else:
                    raise Failure(f"{what} names the unknown template {template}")
                own_axes = []
                for number in range(1, len(variables) + 1):
                    if f"index_{number}" in group.complex:
                        own_axes.append(numbers(group.complex[f"index_{number}"][0], what))
                    elif number <= len(axes):
                        own_axes.append(axes[number - 1])
                    else:
                        raise Failure(f"{what} has no index_{number}")
                axes = own_axes
                values = numbers(group.complex["values"][0], what)
                size = 1
                for axis in axes:
                    size *= len(axis)
                    if not axis or any(high <= low for low, high in zip(axis, axis[1:])):
                        raise Failure(f"{what} has an index that does not rise")
                if len(values) != size:
                    raise Failure(f"{what} has {len(values)} values where its indices give {size}")
                tables[group.kind] = Table(variables, axes, values)
            if not tables:
                raise Failure(f"{path} pin {name} arc {' '.join(filter(None, key[1:4]))} has no table")
            arcs[key + (occurrence,)] = tables
    return units, pins, arcs


# Timing model comparison
# Ports by class: name, direction (None for either), name pattern, reference load in fF from the constraints
CLASSES = [
    ("clocks", None, r"clk_core|hclk|scan_clk", None),
    ("resets", "input", r"rst_\w+", None),
    ("smp_ inputs", "input", r"smp_.*", None),
    ("ts_ outputs", "output", r"ts_.*", 10.0),
    ("ahb_ inputs", "input", r"ahb_.*", None),
    ("ahb_ outputs", "output", r"ahb_.*", 5.0),
    ("scan_in", "input", r"scan_in(\[\d+\])?", None),
    ("scan_out", "output", r"scan_out(\[\d+\])?", 5.0),
    ("scan controls", "input", r"scan_en|scan_mode", None),
]
ARC_NAMES = {
    "setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
    "recovery_rising": "recovery", "recovery_falling": "recovery", "removal_rising": "removal",
    "removal_falling": "removal", "rising_edge": "clock to output", "falling_edge": "clock to output",
    "combinational": "combinational", "min_pulse_width": "minimum pulse width", "minimum_period": "minimum period",
    "max_clock_tree_path": "clock tree path, late", "min_clock_tree_path": "clock tree path, early",
}
TRANSITION_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}


def port_class(name, direction, is_clock):
    for label, wanted, pattern, load in CLASSES:
        if (wanted is None or wanted == direction) and re.fullmatch(pattern, name):
            return label, load
    if is_clock:
        return "clocks", None
    raise Failure(f"pin {name} ({direction}) is in no port class")


def arc_type(key, table_kind):
    pin, related, timing_type, sense, condition, _ = key
    name = ARC_NAMES.get(timing_type, timing_type)
    if timing_type in ("rising_edge", "falling_edge", "combinational"):
        name += ", early" if condition else ", late"
        if table_kind.endswith("_transition"):
            name = "output transition" + name[name.index(","):]
    return name


def reference_point(table, load):
    point = []
    for variable in table.variables:
        if variable in TRANSITION_VARIABLES:
            point.append(args.reference_transition)
        elif variable in LOAD_VARIABLES:
            point.append(load if load is not None else table.axes[len(point)][0])
        else:
            raise Failure(f"no reference value for the table variable {variable}")
    return point


def describe(table, point):
    units = {"input_net_transition": "ps", "related_pin_transition": "ps", "constrained_pin_transition": "ps",
             "total_output_net_capacitance": "fF"}
    return ", ".join(f"{value:g} {units.get(variable, '')}".strip() for variable, value in zip(table.variables, point))


def union_grid(first, second):
    axes = [sorted(set(one) | set(two)) for one, two in zip(first.axes, second.axes)]
    points = [[]]
    for axis in axes:
        points = [point + [value] for point in points for value in axis]
    return points


def compare_pair(mode, corner):
    path_a = os.path.join(args.a[0], f"{args.top}_{mode}_{corner}.lib")
    path_b = os.path.join(args.b[0], f"{args.top}_{mode}_{corner}.lib")
    units_a, pins_a, arcs_a = read_model(path_a)
    units_b, pins_b, arcs_b = read_model(path_b)
    problems = []
    if units_a != units_b:
        problems.append(f"units differ: {units_a} against {units_b}")
    if set(pins_a) != set(pins_b):
        problems.append(f"pins only in {name_a}: {sorted(set(pins_a) - set(pins_b))}, "
                        f"only in {name_b}: {sorted(set(pins_b) - set(pins_a))}")
    for pin in sorted(set(pins_a) & set(pins_b)):
        if pins_a[pin][:2] != pins_b[pin][:2]:
            problems.append(f"pin {pin} is {pins_a[pin][:2]} in {name_a} and {pins_b[pin][:2]} in {name_b}")
    for key in sorted(set(arcs_a) ^ set(arcs_b)):
        side = name_a if key in arcs_a else name_b
        problems.append(f"arc only in {side}: pin {key[0]}, related pin {key[1] or 'none'}, {key[2]}"
                        f"{', ' + key[3] if key[3] else ''}{', sdf_cond ' + key[4] if key[4] else ''}")
    for key in sorted(set(arcs_a) & set(arcs_b)):
        if set(arcs_a[key]) != set(arcs_b[key]):
            problems.append(f"arc {key[0]} {key[2]} has tables {sorted(arcs_a[key])} in {name_a} "
                            f"and {sorted(arcs_b[key])} in {name_b}")
    # Every pin or arc that only one model has is listed, grouped by port class, and the shared ones are still
    # compared below, so that one missing arc does not hide the tables of the others.
    groups = {}
    for problem in problems:
        group = re.sub(r"\[\d+\]", "[*]", problem)
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items()):
        print(f"compare releases: {mode} {corner}: {count} x {group}")

    # Compare every table on the union of both index sets
    rows = {}
    for key in sorted(set(arcs_a) & set(arcs_b)):
        pin = key[0]
        label, load = port_class(pin, pins_a[pin][0], pins_a[pin][1])
        for kind, table_a in arcs_a[key].items():
            if kind not in arcs_b[key]:
                continue
            table_b = arcs_b[key][kind]
            if table_a.variables != table_b.variables:
                raise Failure(f"{mode} {corner}: {pin} {key[2]} {kind} has variables {table_a.variables} "
                              f"in {name_a} and {table_b.variables} in {name_b}")
            reference = reference_point(table_a, load)
            value_a, value_b = table_a.at(reference), table_b.at(reference)
            largest, largest_point = 0.0, reference
            for point in union_grid(table_a, table_b):
                difference = table_b.at(point) - table_a.at(point)
                if abs(difference) > abs(largest):
                    largest, largest_point = difference, point
            row_key = (label, arc_type(key, kind))
            where = f"{pin}{' from ' + key[1] if key[1] else ''} {kind}"
            entry = rows.setdefault(row_key, {"arcs": set(), "reference": None, "largest": None})
            entry["arcs"].add(key)
            if entry["reference"] is None or abs(value_b - value_a) > abs(entry["reference"][2]):
                entry["reference"] = (value_a, value_b, value_b - value_a, where, describe(table_a, reference))
            if entry["largest"] is None or abs(largest) > abs(entry["largest"][0]):
                entry["largest"] = (largest, where, describe(table_a, largest_point))
    for pin in sorted(set(pins_a) & set(pins_b)):
        label, _ = port_class(pin, pins_a[pin][0], pins_a[pin][1])
        try:
            difference = float(pins_b[pin][2]) - float(pins_a[pin][2])
        except (TypeError, ValueError):
            raise Failure(f"{mode} {corner}: pin {pin} has no readable capacitance")
        entry = rows.setdefault((label, "pin capacitance (fF)"), {"arcs": set(), "reference": None, "largest": None})
        entry["arcs"].add(pin)
        if entry["reference"] is None or abs(difference) > abs(entry["reference"][2]):
            entry["reference"] = (float(pins_a[pin][2]), float(pins_b[pin][2]), difference, pin, "")
            entry["largest"] = (difference, pin, "")
    paired = len(set(arcs_a) & set(arcs_b))
    print(f"compare releases: {mode} {corner}: {len(set(pins_a) & set(pins_b))} pins and {paired} arcs paired")
    if problems:
        raise Difference(f"{mode} {corner}: {len(problems)} differences in pins or arcs between the models", rows)
    return rows


def compare_models():
    if len(args.a) != 1 or len(args.b) != 1 or not os.path.isdir(args.a[0]) or not os.path.isdir(args.b[0]):
        raise Failure("models need one views folder for each release")
    print(f"compare releases: models of {name_a} from {args.a[0]}")
    print(f"compare releases: models of {name_b} from {args.b[0]}")
    heading = ["Ports", "Arc", "Mode", "Corner", "Count", name_a, name_b, f"{name_b} - {name_a}", "Largest over tables"]
    table = []
    places = []
    failures = []
    order = [label for label, _, _, _ in CLASSES]
    for mode in args.modes:
        for corner in args.corners:
            try:
                rows = compare_pair(mode, corner)
            except Difference as difference:
                failures.append(str(difference))
                print(f"compare releases: FAIL {difference}")
                rows = difference.rows
            except Failure as failure:
                failures.append(str(failure))
                print(f"compare releases: FAIL {failure}")
                continue
            for (label, arc) in sorted(rows, key=lambda key: (order.index(key[0]), key[1])):
                entry = rows[(label, arc)]
                value_a, value_b, difference, where, point = entry["reference"]
                largest, largest_where, largest_point = entry["largest"]
                table.append([label, arc, mode, corner, str(len(entry["arcs"])), f"{value_a:.2f}", f"{value_b:.2f}",
                              f"{difference:+.2f}", f"{largest:+.2f}"])
                places.append(f"{label}, {arc}, {mode} {corner}: reference at {point or 'the value'} on {where}; "
                              f"largest at {largest_point or 'the value'} on {largest_where}")
                if args.tolerance_ps is not None and "capacitance" not in arc and abs(largest) > args.tolerance_ps:
                    failures.append(f"{label}, {arc}, {mode} {corner} differs by {largest:+.2f} ps")
    print_table(heading, table)
    for place in places:
        print(f"compare releases: {place}")
    note = (f"Each table is read at {args.reference_transition:g} ps on its transition axes and at the port's load "
            f"from the constraints (10 fF on ts_ outputs, 5 fF on ahb_ outputs and scan_out) for the columns "
            f"{name_a}, {name_b} and their difference, which give the arc of the class that differs most there. "
            f"The largest difference is taken over every index point of either release's table, each table "
            f"interpolated linearly between its own two nearest index points on each axis and extrapolated "
            f"linearly beyond its ends, as the timer reads it.")
    print(f"compare releases: {note}")
    write_list_table(heading, table, f"Timing model of release {name_b} against {name_a} (ps, capacitance in fF)", note)
    if failures:
        raise Failure(f"{len(failures)} model comparisons failed: " + "; ".join(failures[:5]))
    print(f"compare releases: PASS, every pin and arc paired in {len(args.modes) * len(args.corners)} models")


# Output
def print_table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())


def write_list_table(heading, rows, title, note=None):
    if not args.table:
        return
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        if note:
            handle.write(note + "\n\n")
        handle.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
        for row in [heading] + rows:
            handle.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                handle.write(f"     - {cell}\n")
    print(f"compare releases: table {args.table}")


try:
    compare_arrivals() if args.part == "arrivals" else compare_models()
except Failure as failure:
    print(f"compare releases: FAIL {failure}")
    sys.exit(1)
