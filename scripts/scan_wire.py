#!/usr/bin/env python3
# Scan chain lengths and scan wire of a layout

import argparse
import re
import sys

from check_floorplan import read_def, unescape

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(message):
    sys.exit(f"scan wire: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", type=int, default=16, help="number of scan_in and scan_out ports")
    parser.add_argument("--label", default="")
    parser.add_argument("--write-chains", help="write the traced order of every chain to this file")
    args = parser.parse_args()

    # Index the layout
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    pins = design["pins"]
    pin_net = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
    if not components or not design["nets"]:
        fail(f"{args.def_file} has no components or nets")

    def location(instance, pin=None):
        if instance == "PIN":
            place = pins.get(pin, {}).get("place")
        else:
            place = components[instance]["place"][:2] if components[instance]["place"] else None
        if place is None:
            fail(f"{unescape(pin if instance == 'PIN' else instance)} is not placed")
        return place

    def loads(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters, with the inverters passed."""
        found = []
        pending, seen = [(net, 0, 0)], set()
        while pending:
            net, inversions, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design["nets"].get(net, []):
                if instance == "PIN":
                    if unescape(pin).startswith("scan_out"):
                        found.append(("PIN", pin, inversions, cells))
                elif pin == "SI":
                    found.append((instance, pin, inversions, cells))
                elif pin == "A" and PASS_THROUGH.match(components[instance]["master"]) and (instance, "Y") in pin_net:
                    inverting = components[instance]["master"].startswith(("INV", "CKINV"))
                    pending.append((pin_net[(instance, "Y")], inversions + inverting, cells + 1))
        return found

    # Trace each chain from its scan_in port
    label = f" {args.label}" if args.label else ""
    total_wire = 0.0
    total_cells = 0
    lengths = []
    listing = []
    for index in range(args.chains):
        port = next((name for name in pins if unescape(name) == f"scan_in[{index}]"), None)
        if port is None or ("PIN", port) not in pin_net:
            fail(f"no net on scan_in[{index}]")
        net = pin_net[("PIN", port)]
        previous = location("PIN", port)
        flops, wire, passed = 0, 0.0, 0
        order = []
        while True:
            found = loads(net)
            if len(found) != 1:
                fail(f"chain {index} reaches {len(found)} scan inputs or outputs after {flops} flops")
            instance, pin, inversions, cells = found[0]
            passed += cells
            order.append((unescape(instance) if instance != "PIN" else unescape(pin), inversions))
            here = location(instance, pin)
            step = (abs(here[0] - previous[0]) + abs(here[1] - previous[1])) / units
            wire += step
            if flops == 0:
                entry = step
            exit_step = step
            previous = here
            if instance == "PIN":
                if unescape(pin) != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {unescape(pin)}")
                break
            flops += 1
            if flops > len(components) or (instance, "QN") not in pin_net:
                fail(f"chain {index} does not end at a scan_out port")
            net = pin_net[(instance, "QN")]
        lengths.append(flops)
        listing.append((index, order))
        total_wire += wire
        total_cells += passed
        print(f"scan wire{label}: chain {index:2d} {flops:4d} flops, {wire:8.1f} um, scan_in to first flop {entry:6.1f} um, "
              f"last flop to scan_out {exit_step:6.1f} um, {passed} cells on the links")

    # Write the order for test pattern generation
    if args.write_chains:
        with open(args.write_chains, "w") as handle:
            handle.write(f"# Scan chains of {unescape(args.def_file)}, traced by scripts/scan_wire.py\n")
            handle.write("# Shift on the rising edge of scan_clk with scan_en = 1 and scan_mode = 1. Each flop passes\n"
                         "# its value on from QN, inverted. 'inverters' counts the inverters on the link into the\n"
                         "# element, so a bit inverts once per flop passed and once per such inverter.\n")
            for index, order in listing:
                handle.write(f"chain {index} scan_in[{index}] scan_out[{index}] flops {len(order) - 1}\n")
                for position, (name, inversions) in enumerate(order):
                    handle.write(f"  {position} {name} inverters {inversions}\n")
        print(f"scan wire{label}: wrote the order of every chain to {args.write_chains}")

    # Sum the chains
    print(f"scan wire{label}: {len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths)}, "
          f"{max(lengths)} shift cycles to load, scan wire {total_wire:.1f} um (cell to cell, Manhattan), "
          f"{total_cells} cells on the links")


if __name__ == "__main__":
    main()
