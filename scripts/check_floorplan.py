#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
DOMAINS = ("clk_core", "hclk")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(paths):
    """Settings of each file in turn, a later one overriding an earlier one."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip('"')
    return settings


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    kinds = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and pin is None:
                kinds[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, directions, kinds


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "units": 1000}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] == "ROW":
            numbers = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
            x, y = int(numbers.group(1)), int(numbers.group(2))
            count, step = int(numbers.group(4)), int(numbers.group(6))
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                "halo": tuple(abs(int(value)) for value in halo.groups()) if halo else None,
            }
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "place": (int(place.group(2)), int(place.group(3))) if place else None,
                "direction": direction.group(1) if direction else None,
            }
        elif section == "NETS":
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, name, passed, detail):
        print(f"check floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.misses += 1


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, nargs="+", action="extend",
                        help="settings files, each overriding the ones before it")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed-def",
                        help="placed DEF that utilization is judged on, when --def is a later stage with tree and hold cells")
    args = parser.parse_args()

    # Read the inputs
    print(f"check floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    sizes, directions, kinds = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    checker = Checker()
    print(f"check floorplan: {len(components)} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    # Measure the core from the rows
    core_left = min(row[0] for row in design["rows"])
    core_right = max(row[2] for row in design["rows"])
    row_height = int(round(sizes[settings["tap_master"]][1] * units))
    core_bottom = min(row[1] for row in design["rows"])
    core_top = max(row[1] for row in design["rows"]) + row_height
    macros = {name: item for name, item in components.items() if kinds.get(item["master"], "").startswith("BLOCK")}
    for name, item in macros.items():
        width, height = sizes[item["master"]]
        x, y, orient = item["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        item["box"] = (x, y, x + int(round(width * units)), y + int(round(height * units)))
        core_bottom = min(core_bottom, y)
        core_left = min(core_left, x)
        core_top = max(core_top, item["box"][3])
        core_right = max(core_right, item["box"][2])
    core_width = (core_right - core_left) / units
    core_height = (core_top - core_bottom) / units

    # Check utilization
    # The target sizes the core at placement, so a later stage is judged on its placed DEF.
    def cell_area(items):
        area = 0.0
        for item in items:
            width, height = sizes[item["master"]]
            if kinds.get(item["master"], "").startswith("CORE SPACER"):
                continue
            area += width * height
        return area

    utilization = cell_area(components.values()) / (core_width * core_height)
    stage = ""
    if args.placed_def:
        print(f"check floorplan: {100 * utilization:.1f}% of the core in {args.def_file}, judged at placement")
        print(f"check floorplan: reading {args.placed_def}")
        placed = read_def(args.placed_def)
        utilization = cell_area(placed["components"].values()) / (core_width * core_height)
        stage = " at placement"
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    checker.report("utilization", abs(utilization - target) <= tolerance,
                   f"{100 * utilization:.1f}%{stage} of a {core_width:.2f} x {core_height:.2f} um core, target {100 * target:.0f}% +/- {100 * tolerance:.0f}")

    # Check the aspect ratio
    aspect = core_width / core_height
    wanted = float(settings["aspect_ratio"])
    checker.report("aspect", abs(aspect - wanted) / wanted <= 0.01 and core_width > core_height,
                   f"width over height {aspect:.3f}, target {wanted:.3f} with the long side east-west")

    # Check the outline against the frozen one
    if settings.get("core_width") and settings.get("core_height"):
        frozen_width = float(settings["core_width"])
        frozen_height = float(settings["core_height"])
        checker.report("outline", abs(core_width - frozen_width) < 0.001 and abs(core_height - frozen_height) < 0.001,
                       f"core {core_width:.3f} x {core_height:.3f} um, frozen at {frozen_width:.3f} x {frozen_height:.3f} um")
    else:
        print(f"check floorplan: outline not frozen in the settings, core {core_width:.3f} x {core_height:.3f} um")

    # Check keep-outs around macros
    halo = int(round(float(settings["macro_halo"]) * units))
    missing = [name for name, item in macros.items() if not item["halo"] or min(item["halo"]) < halo]
    intruding = []
    for name, item in macros.items():
        left, bottom, right, top = item["box"]
        for x_start, y, x_end in design["rows"]:
            if y < top + halo and y + row_height > bottom - halo and x_start < right + halo and x_end > left - halo:
                intruding.append(name)
                break
    checker.report("keep-outs", not missing and not intruding,
                   f"{len(macros)} macros, {len(missing)} without a halo of {settings['macro_halo']} um, {len(intruding)} with rows inside it")

    # Check macro places and orientations
    banks = sorted((name for name, item in macros.items() if item["master"] == settings["bank_master"]),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unescape(name))])
    extrema = sorted(name for name, item in macros.items() if item["master"] == settings["extrema_master"])
    faults = []
    if len(banks) != 8 or len(extrema) != 2:
        faults.append(f"{len(banks)} banks and {len(extrema)} extrema macros")
    channel = int(round(float(settings["bank_channel"]) * units))
    for index, name in enumerate(banks):
        x, y, orient = macros[name]["place"]
        wanted_orient = "S" if index % 2 == 0 else "FS"
        if orient != wanted_orient:
            faults.append(f"bank {index} is {orient}, not {wanted_orient}")
        if y - core_bottom > row_height:
            faults.append(f"bank {index} is off the south edge")
        if index % 2 == 1 and len(banks) == 8:
            gap = macros[name]["box"][0] - macros[banks[index - 1]]["box"][2]
            if abs(gap - channel) > units // 10:
                faults.append(f"channel of pair {index // 2} is {gap / units:.2f} um")
        if index > 0 and macros[name]["box"][0] < macros[banks[index - 1]]["box"][2]:
            faults.append(f"bank {index} is not east of bank {index - 1}")
    for index, name in enumerate(extrema):
        x, y, orient = macros[name]["place"]
        wanted_orient = "S" if index == 0 else "FS"
        if orient != wanted_orient:
            faults.append(f"extrema macro {index} is {orient}, not {wanted_orient}")
        if core_top - macros[name]["box"][3] > row_height:
            faults.append(f"extrema macro {index} is off the north edge")
    if extrema and macros[extrema[0]]["box"][0] - core_left > row_height:
        faults.append("extrema pair is off the west edge")
    checker.report("macros", not faults, "; ".join(faults) if faults else
                   "banks in one row on the south edge in facing pairs (R180, MX), extrema pair in the northwest")

    # Check pin sides
    die_left, die_bottom, die_right, die_top = design["die"]
    middle = (die_bottom + die_top) / 2
    bank_row = (min(macros[name]["box"][0] for name in banks), max(macros[name]["box"][2] for name in banks)) if banks else (0, 0)
    smp_bottom = min((pin["place"][1] for name, pin in design["pins"].items() if name.startswith("smp_")), default=0)

    def side(pin):
        x, y = pin["place"]
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        return min(distances, key=distances.get)

    rules = [
        ("smp_", lambda pin: side(pin) == "west" and pin["place"][1] <= middle, "west edge, south half"),
        ("clk_core", lambda pin: side(pin) == "west" and pin["place"][1] < smp_bottom, "west edge, below the sample bus"),
        ("rst_core_n", lambda pin: side(pin) == "west" and pin["place"][1] < smp_bottom, "west edge, below the sample bus"),
        ("ts_", lambda pin: side(pin) == "east" and pin["place"][1] >= middle, "east edge, north half"),
        ("ahb_", lambda pin: side(pin) == "north", "north edge"),
        ("hclk", lambda pin: side(pin) == "north", "north edge"),
        ("rst_ahb_n", lambda pin: side(pin) == "north", "north edge"),
        ("scan_", lambda pin: side(pin) == "south" and not bank_row[0] <= pin["place"][0] <= bank_row[1],
         "south edge, outside the bank row"),
    ]
    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    for name, pin in signal_pins.items():
        plain = unescape(name)
        for prefix, rule, where in rules:
            if plain == prefix or (prefix.endswith("_") and plain.startswith(prefix)):
                if pin["place"] is None or not rule(pin):
                    misplaced.append(f"{plain} not on the {where}")
                break
        else:
            misplaced.append(f"{plain} has no side")
    checker.report("pins", not misplaced, "; ".join(misplaced[:5]) if misplaced else f"{len(signal_pins)} signal pins on their sides")

    # Check routing layers
    top = settings["signal_top_layer"]
    top_rank = LAYER_ORDER.index(top)
    highest = settings["signal_layers"].split("-")[1]
    high_pins = [name for name, pin in signal_pins.items() if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top_rank]
    checker.report("routing layers", top == "M7" and LAYER_ORDER.index(highest) <= top_rank and not high_pins,
                   f"signals on {settings['signal_layers']}, top {top}, {len(high_pins)} signal pins above it")

    # Index the netlist
    pin_net = {}
    net_members = {}
    for net, members in design["nets"].items():
        net_members[net] = members
        for instance, pin in members:
            pin_net[(instance, pin)] = net

    def driver(net):
        for instance, pin in net_members.get(net, []):
            if instance == "PIN":
                if signal_pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif directions[components[instance]["master"]].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    # Find each register's clock domain through the clock network
    domain_of_net = {}

    def clock_sources(net, depth=0):
        if net in domain_of_net:
            return domain_of_net[net]
        domain_of_net[net] = set()
        found = set()
        source = driver(net)
        if source and depth < 64:
            instance, pin = source
            if instance == "PIN":
                found = {unescape(pin)} & set(DOMAINS)
            else:
                master = components[instance]["master"]
                if CLOCK_GATE.match(master):
                    inputs = ["CLK"]
                elif PASS_THROUGH.match(master):
                    inputs = ["A"]
                else:
                    inputs = [name for name, kind in directions[master].items() if kind == "INPUT"]
                for name in inputs:
                    if (instance, name) in pin_net:
                        found |= clock_sources(pin_net[(instance, name)], depth + 1)
        domain_of_net[net] = found
        return found

    spare_prefix = settings.get("spare_prefix", "")
    spare_flops = [name for name, item in components.items()
                   if SCAN_FLOP.match(item["master"]) and spare_prefix and unescape(name).startswith(spare_prefix)]
    flops = [name for name, item in components.items() if SCAN_FLOP.match(item["master"]) and name not in spare_flops]
    domain = {}
    for flop in flops + spare_flops:
        sources = clock_sources(pin_net.get((flop, "CLK"), ""))
        domain[flop] = next(iter(sources)) if len(sources) == 1 else None

    def source_register(net):
        for _ in range(64):
            source = driver(net)
            if not source or source[0] == "PIN":
                return None
            instance = source[0]
            master = components[instance]["master"]
            if instance in domain or re.match(r"^(DFF|SDF|ASYNC)", master):
                return instance
            if not PASS_THROUGH.match(master) or (instance, "A") not in pin_net:
                return None
            net = pin_net[(instance, "A")]
        return None

    # Trace the chains through buffers and inverters
    def reach(net):
        loads = []
        ports = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in net_members.get(net, []):
                if instance == "PIN":
                    if signal_pins.get(pin, {}).get("direction") == "OUTPUT":
                        ports.append(pin)
                elif pin == "SI" and instance in domain:
                    loads.append(instance)
                elif pin == "A" and PASS_THROUGH.match(components[instance]["master"]):
                    if (instance, "Y") in pin_net:
                        pending.append(pin_net[(instance, "Y")])
        return loads, ports

    chains = []
    visited = set()
    chain_faults = []
    scan_inputs = sorted((name for name in signal_pins if unescape(name).startswith("scan_in")),
                         key=lambda name: int(re.search(r"(\d+)", unescape(name)).group(1)))
    for port in scan_inputs:
        index = re.search(r"(\d+)", unescape(port)).group(1)
        net = next((net for net, members in net_members.items() if ("PIN", port) in members), None)
        chain = []
        end = None
        while net:
            loads, ports = reach(net)
            loads = [flop for flop in loads if flop not in visited]
            if loads:
                if len(loads) > 1:
                    chain_faults.append(f"chain {index} forks at {unescape(loads[0])}")
                flop = loads[0]
                visited.add(flop)
                chain.append(flop)
                net = pin_net.get((flop, "QN"))
                continue
            end = unescape(ports[0]) if ports else None
            break
        if end != f"scan_out[{index}]":
            chain_faults.append(f"chain {index} ends at {end}")
        chains.append((index, chain))

    # Check the chains
    counts = defaultdict(int)
    for index, chain in chains:
        domains = {domain[flop] for flop in chain}
        if len(domains) != 1 or None in domains:
            chain_faults.append(f"chain {index} mixes {sorted(str(name) for name in domains)}")
            continue
        counts[domains.pop()] += 1
        last = chain[-1] if chain else None
        if last:
            source = source_register(pin_net.get((last, "D")))
            if source and source in domain and domain[source] != domain[last]:
                chain_faults.append(f"chain {index} ends on the synchronizer stage {unescape(last)}")
    # Every scan flop but the spares must be in a chain. A spare flop that an ECO put to use is chained too.
    unchained = len([flop for flop in flops if flop not in visited])
    used_spares = len([flop for flop in spare_flops if flop in visited])
    wanted = {"clk_core": int(settings["core_chains"]), "hclk": int(settings["ahb_chains"])}
    passed = (not chain_faults and unchained == 0 and len(chains) == sum(wanted.values())
              and all(counts[name] == wanted[name] for name in DOMAINS))
    detail = (f"{len(chains)} chains ({counts['clk_core']} clk_core, {counts['hclk']} hclk), "
              f"{len(flops) - unchained} of {len(flops)} scan flops chained"
              + (f", and {used_spares} spare flops put to use" if used_spares else ""))
    if chain_faults:
        detail += "; " + "; ".join(chain_faults[:5])
    checker.report("scan chains", passed, detail)

    # Count the spare cells against their share of the standard cells
    standard = [name for name, item in components.items()
                if kinds.get(item["master"], "").startswith("CORE") and kinds[item["master"]] not in ("CORE WELLTAP", "CORE SPACER")]
    spares = [name for name in standard if spare_prefix and unescape(name).startswith(spare_prefix)]
    share = len(spares) / len(standard) if standard else 0.0
    wanted = float(settings.get("spare_share", "0"))
    flop_domains = defaultdict(int)
    for flop in spare_flops:
        flop_domains[str(domain[flop])] += 1
    checker.report("spares", bool(spares) and 0.5 * wanted <= share <= 1.5 * wanted,
                   f"{len(spares)} cells named {spare_prefix or '(no prefix set)'}*, {100 * share:.2f}% of {len(standard)} standard cells, "
                   f"aim {100 * wanted:.1f}% within half either way; flops "
                   + (", ".join(f"{count} {name}" for name, count in sorted(flop_domains.items())) or "none"))

    # Give the verdict
    if checker.misses:
        print(f"check floorplan: FAIL, {checker.misses} checks missed")
        return 1
    print("check floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
