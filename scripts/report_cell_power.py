#!/usr/bin/env python3
# Standard-cell and hold-cell power of a sign-off run

import argparse
import sys


def fail(message):
    sys.exit(f"cell power: FAIL {message}")


def read_power(path):
    """Instance power in W from the sign-off run's table."""
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} has no instance, cell and total_w columns")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
            try:
                power[fields[0]] = (fields[1], float(fields[total]))
            except ValueError:
                fail(f"{path}:{number} has no number in total_w")
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_records(paths):
    """Names of the cells that the hold repairs added."""
    names = set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number} is not 'instance master'")
            names.add(fields[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power/instances.tsv of a whole sign-off run")
    parser.add_argument("--records", nargs="+", required=True, help="hold_added lists of the repairs")
    parser.add_argument("--macro-prefix", default="fakeram_")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    # Split the instances into macros, standard cells and hold cells
    power = read_power(args.power)
    records = read_records(args.records)
    timer_names = {name.replace("\\[", "[").replace("\\]", "]"): name for name in records}
    missing = [name for name in timer_names if name not in power]
    if missing:
        fail(f"{len(missing)} recorded hold cells are not in the power table, such as {missing[0]}")
    macro = sum(watts for cell, watts in power.values() if cell.startswith(args.macro_prefix))
    total = sum(watts for _, watts in power.values())
    standard = total - macro
    hold = sum(power[name][1] for name in timer_names)

    # Print the figures in mW
    label = f" {args.label}" if args.label else ""
    print(f"cell power{label}: from {args.power}")
    print(f"cell power{label}: total {1e3 * total:.3f} mW, macros {1e3 * macro:.3f} mW, "
          f"standard cells {1e3 * standard:.3f} mW")
    print(f"cell power{label}: {len(timer_names)} recorded hold cells {1e3 * hold:.3f} mW, "
          f"{100.0 * hold / standard:.1f}% of the standard-cell power")


if __name__ == "__main__":
    main()
