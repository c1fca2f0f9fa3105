#!/usr/bin/env python3
# Scan chain links and hold estimates against sign-off

import argparse
import math
import os
import re
import statistics
import sys

from layout_cells import read_components

MODES = ("func", "shift")
KINDS = [(0, "Same leaf"), (1, "Sibling leaves"), (2, "Parted higher")]
REPAIRS = [
    ("hold_added_func.txt", "tree func"),
    ("hold_added_shift.txt", "tree shift"),
    ("hold_added_global.txt", "global route"),
    ("hold_added_eco_shift.txt", "routed shift"),
    ("hold_added_eco_func.txt", "routed func"),
]
LINK_COLUMNS = ["chain", "launch", "capture", "launch_leaf", "capture_leaf", "node", "node_driver", "launch_level",
                "capture_level", "launch_early", "launch_late", "capture_early", "capture_late", "node_mid", "skew",
                "crpr", "ocv_timer", "ocv_own", "slack", "startpoint", "cells"]
NUMBERS = ["launch_early", "launch_late", "capture_early", "capture_late", "node_mid", "skew", "crpr", "ocv_timer",
           "ocv_own", "slack"]
# Wires of each estimate, by the stage whose repair uses it, and the margin that repair applies (flow settings)
ESTIMATES = [("estimate", "placement estimate", "after the tree", 15.0),
             ("global", "global-route estimate", "after global route", 15.0),
             ("extract", "own extraction", "after detailed route", 10.0)]


def fail(message):
    sys.exit(f"chain links: FAIL {message}")


def read_header(path, mode, wires):
    if not os.path.isfile(path):
        fail(f"no table {path} for mode {mode}")
    with open(path) as handle:
        first = handle.readline()
    words = first[1:].split() if first.startswith("#") else []
    header = dict(zip(words[::2], words[1::2]))
    if header.get("mode") != mode or header.get("wires") != wires or header.get("corner") != "FF":
        fail(f"{path} is not the table of mode {mode} at FF on {wires} wires")
    return header


def read_links(path, mode, wires):
    """Link rows of one session, keyed by launch and capture flop."""
    read_header(path, mode, wires)
    links = {}
    with open(path) as handle:
        handle.readline()
        if handle.readline().rstrip("\n").split("\t") != LINK_COLUMNS:
            fail(f"{path} has not the link columns")
        for number, line in enumerate(handle, 3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(LINK_COLUMNS):
                fail(f"{path}:{number} has {len(fields)} fields")
            row = dict(zip(LINK_COLUMNS, fields))
            try:
                row["chain"] = int(row["chain"])
                row["level"] = max(int(row["launch_level"]), int(row["capture_level"]))
                for key in NUMBERS:
                    row[key] = None if row[key] == "NA" else float(row[key])
            except ValueError:
                fail(f"{path}:{number} has a field that is not a number")
            row["cells"] = [] if row["cells"] == "-" else [cell.split(":")[0] for cell in row["cells"].split(",")]
            links[(row["launch"], row["capture"])] = row
    if not links:
        fail(f"{path} has no links")
    print(f"chain links: {len(links)} links in {path}")
    return links


def read_endpoints(path, mode, wires):
    read_header(path, mode, wires)
    slacks = {}
    with open(path) as handle:
        handle.readline()
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[2])
            except (IndexError, ValueError):
                fail(f"{path}:{number} is not 'endpoint startpoint slack'")
    if not slacks:
        fail(f"{path} has no endpoints")
    return slacks


def read_chains(path):
    """First flop, last flop and length of every chain, with the brackets unescaped."""
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
                fail(f"{path}:{number} is not a chain line")
            chains[int(fields[1])] = {"domain": fields[2], "length": int(fields[3]),
                                      "first": fields[4].replace("\\", ""), "last": fields[5].replace("\\", "")}
    return chains


def check_chains(links, chains, path):
    """Every link must belong to a listed chain, and the links of a chain must run from its first to its last flop."""
    by_chain = {}
    for row in links.values():
        if row["chain"] not in chains:
            fail(f"{path} has a link {row['launch']} -> {row['capture']} on chain {row['chain']}, which is not listed")
        by_chain.setdefault(row["chain"], []).append(row)
    for index, chain in chains.items():
        rows = by_chain.get(index, [])
        if len(rows) != chain["length"] - 1:
            fail(f"{path} has {len(rows)} links on chain {index}, whose list gives {chain['length']} flops")
        following = {row["launch"]: row["capture"] for row in rows}
        flop = chain["first"]
        for _ in rows:
            if flop not in following:
                fail(f"{path} breaks chain {index} after {flop}")
            flop = following[flop]
        if flop != chain["last"]:
            fail(f"{path} ends chain {index} on {flop}, not on the listed {chain['last']}")


def read_records(paths):
    repair_of = {}
    for path in paths:
        names = [label for stem, label in REPAIRS if os.path.basename(path) == stem]
        if not names:
            fail(f"record {path} is none of {', '.join(stem for stem, _ in REPAIRS)}")
        if not os.path.isfile(path):
            fail(f"no record {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    fail(f"{path}:{number} is not 'instance master'")
                repair_of[words[0].replace("\\", "")] = names[0]
    print(f"chain links: {len(repair_of)} recorded hold cells from {len(paths)} records")
    return repair_of


def percentile(values, share):
    """Nearest-rank percentile of a list."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def kind_of(level):
    return min(level, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the tables of scripts/report_chain_links.tcl")
    parser.add_argument("--chains", required=True, help="scan chain list of the placement stage")
    # After a metal-only ECO that links spare flops into chains, the tree database still has the chains before it.
    parser.add_argument("--tree-chains", help="chain list of the tree database, when an ECO changed the chains after it")
    parser.add_argument("--records", nargs="+", required=True, help="hold_added_*.txt of every hold repair")
    parser.add_argument("--margin-near", type=float, default=30.0,
                        help="estimated slack up to which an endpoint counts as repaired to the margin")
    parser.add_argument("--margins", nargs=3, type=float, default=[margin for *_, margin in ESTIMATES],
                        metavar=("TREE", "GLOBAL", "ROUTED"),
                        help="hold margins (ps) of the repairs after the tree, after global route and after detailed "
                             "route, as the layout's flow settings give them (default: those of the 1.0 flow)")
    parser.add_argument("--layout", help="DEF whose hold cells are counted against the records")
    parser.add_argument("--out", help="joined table of every link, from the sign-off shift session")
    args = parser.parse_args()
    estimates = [(wires, title, stage, margin) for (wires, title, stage, _), margin in zip(ESTIMATES, args.margins)]

    # Read the chain list, the records and the link tables
    chains = read_chains(args.chains)
    tree_chains = read_chains(args.tree_chains) if args.tree_chains else chains
    repair_of = read_records(args.records)
    tables = {}
    for side, wires, stem in (("before", "estimate", "tree"), ("signoff", "spef", "final")):
        for mode in MODES:
            path = os.path.join(args.tables, f"links_{stem}_{wires}_{mode}.tsv")
            tables[side, mode] = read_links(path, mode, wires)
            check_chains(tables[side, mode], tree_chains if side == "before" else chains, path)
    final = tables["signoff", "shift"]
    tree = tables["before", "shift"]
    if set(tables["signoff", "func"]) != set(final) or set(tables["before", "func"]) != set(tree):
        fail("the links of func and shift differ")
    added = sorted(set(final) - set(tree))
    dropped = sorted(set(tree) - set(final))
    if not args.tree_chains and (added or dropped):
        fail(f"the links of the tree database differ from those of sign-off shift, such as {(added + dropped)[0]}")
    if args.tree_chains:
        # Each flop linked after the tree replaces one link by two.
        linked = {flop for key in added for flop in key} - {flop for key in tree for flop in key}
        if len(added) != 2 * len(linked) or len(dropped) != len(linked):
            fail(f"{len(added)} links added and {len(dropped)} dropped after the tree do not link {len(linked)} flops")
        for flop in sorted(linked):
            print(f"chain links: {flop} was linked after the tree, so its two links have no figures before the repairs")
    print(f"chain links: {len(final)} links in {len(chains)} chains, {len(final) - len(added)} of them in every table")

    def before(mode, key):
        return tables["before", mode].get(key)

    # Class each link by where its clock paths part on the final layout
    # The tree is not changed by the repairs, so the tree database must give every link the same node.
    moved = sum(1 for key in final if key in tree and tree[key]["node"] != final[key]["node"])
    print(f"chain links: {moved} links part at another node on the tree database than on the final one")
    kinds = {key: kind_of(row["level"]) for key, row in final.items()}
    levels = {}
    nodes = {}
    for row in final.values():
        levels[row["level"]] = levels.get(row["level"], 0) + 1
        nodes[row["node"]] = nodes.get(row["node"], 0) + 1
    print("chain links: links by parting level: " + ", ".join(f"{level}: {count}" for level, count in sorted(levels.items())))
    print("chain links: busiest parting nodes: " + ", ".join(
        f"{node} ({count})" for node, count in sorted(nodes.items(), key=lambda item: -item[1])[:4]))

    # Count the hold cells on the links, by repair
    # Setup repair inserts hold buffers of its own, named as the hold repair names them but in no record.
    cells = {kind: {label: 0 for _, label in REPAIRS} for kind, _ in KINDS}
    unrecorded = {kind: 0 for kind, _ in KINDS}
    other = {kind: 0 for kind, _ in KINDS}
    repaired_links = {kind: 0 for kind, _ in KINDS}
    for key, row in final.items():
        kind = kinds[key]
        if any(cell in repair_of for cell in row["cells"]):
            repaired_links[kind] += 1
        for cell in row["cells"]:
            if cell in repair_of:
                cells[kind][repair_of[cell]] += 1
            elif re.fullmatch(r"hold\d+", cell):
                unrecorded[kind] += 1
            else:
                other[kind] += 1

    print()
    print("chain links: Links and the hold cells on them, by where the clock paths part")
    labels = [label for _, label in REPAIRS]
    print("chain links: " + f"{'Kind':16s} {'Links':>6s} {'Repaired':>8s} {'Cells':>6s} "
          + " ".join(f"{label:>12s}" for label in labels) + f" {'Setup hold':>10s} {'Other buf':>9s}")
    totals = [0, 0, 0, 0, 0]
    for kind, title in KINDS:
        count = sum(1 for value in kinds.values() if value == kind)
        recorded = sum(cells[kind].values())
        print("chain links: " + f"{title:16s} {count:6d} {repaired_links[kind]:8d} {recorded:6d} "
              + " ".join(f"{cells[kind][label]:12d}" for label in labels) + f" {unrecorded[kind]:10d} {other[kind]:9d}")
        totals = [totals[0] + count, totals[1] + repaired_links[kind], totals[2] + recorded,
                  totals[3] + unrecorded[kind], totals[4] + other[kind]]
    print("chain links: " + f"{'All links':16s} {totals[0]:6d} {totals[1]:8d} {totals[2]:6d} "
          + " ".join(f"{sum(cells[kind][label] for kind, _ in KINDS):12d}" for label in labels)
          + f" {totals[3]:10d} {totals[4]:9d}")
    print("chain links: Repaired counts links with a recorded hold cell; Setup hold counts unrecorded hold<N> cells"
          " from setup repair, Other buf the remaining buffers between QN and SI")

    # Sort the links by their slack before repair, the worse of the two modes
    print()
    print("chain links: Links by hold slack at SI before repair (tree database, placement estimates, worse mode)")
    print("chain links: " + f"{'Slack before':16s} {'Links':>6s} {'Repaired':>8s} {'Cells':>6s} {'Sign-off worst':>15s}"
          f" {'Sign-off median':>16s}")
    bins = [(-1e9, 0.0, "below 0"), (0.0, 10.0, "0 to 10 ps"), (10.0, 15.0, "10 to 15 ps"),
            (15.0, 25.0, "15 to 25 ps"), (25.0, 1e9, "25 ps and more")]
    for low, high, title in bins:
        keys = [key for key in final if key in tree
                and low <= min(tables["before", mode][key]["slack"] for mode in MODES) < high]
        repaired = [key for key in keys if any(cell in repair_of for cell in final[key]["cells"])]
        count = sum(1 for key in keys for cell in final[key]["cells"] if cell in repair_of)
        after = [min(tables["signoff", mode][key]["slack"] for mode in MODES) for key in keys]
        print("chain links: " + f"{title:16s} {len(keys):6d} {len(repaired):8d} {count:6d} "
              + (f"{min(after):+15.1f} {statistics.median(after):+16.1f}" if after else ""))

    # Write the joined table
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\t".join(["chain", "launch", "capture", "kind", "level", "node", "launch_leaf", "capture_leaf",
                                     "launch_early", "capture_late", "skew", "crpr", "ocv_timer", "ocv_own",
                                     "before_func", "before_shift", "signoff_func", "signoff_shift", "cells"]) + "\n")
            for key, row in sorted(final.items(), key=lambda item: item[1]["chain"]):
                values = [row["launch_early"], row["capture_late"], row["skew"], row["crpr"], row["ocv_timer"],
                          row["ocv_own"]] + [(tables[side, mode].get(key) or {}).get("slack") for side in ("before", "signoff")
                                             for mode in MODES]
                handle.write("\t".join([str(row["chain"]), row["launch"], row["capture"], dict(KINDS)[kinds[key]],
                                        str(row["level"]), row["node"], row["launch_leaf"], row["capture_leaf"]]
                                       + ["NA" if value is None else f"{value:.2f}" for value in values]
                                       + [",".join(f"{cell}:{repair_of.get(cell, 'unrecorded')}" for cell in row["cells"])
                                          or "-"]) + "\n")
        print(f"chain links: wrote {args.out}")

    # Hold slack before repair and at sign-off
    print()
    print("chain links: Hold slack at SI at FF in ps, worst and median (tree database on placement estimates,"
          " final database on sign-off parasitics)")
    columns = [(side, mode) for side in ("before", "signoff") for mode in MODES]
    print("chain links: " + f"{'Kind':16s} " + " ".join(f"{side + ' ' + mode:>20s}" for side, mode in columns)
          + f" {'Failing before':>15s}")
    for kind, title in KINDS + [(None, "All links")]:
        keys = [key for key in final if kind is None or kinds[key] == kind]
        row_text = []
        for side, mode in columns:
            values = [tables[side, mode][key]["slack"] for key in keys
                      if key in tables[side, mode] and tables[side, mode][key]["slack"] is not None]
            if values:
                row_text.append(f"{min(values):+9.1f} {statistics.median(values):+9.1f} ".rjust(20))
            else:
                row_text.append(f"{'unchecked':>20s}")
        failing = sum(1 for key in keys if any(((before(mode, key) or {}).get("slack") or 0.0) < 0.0 for mode in MODES))
        print("chain links: " + f"{title:16s} " + " ".join(row_text) + f" {failing:15d}")
    for side, mode in columns:
        unchecked = sum(1 for row in tables[side, mode].values() if row["slack"] is None)
        if unchecked:
            print(f"chain links: {unchecked} links have no hold check at SI in {side} {mode}")

    # Skew and on-chip variation of the unshared clock paths
    print()
    print("chain links: Skew and OCV on the unshared clock paths in ps, median and worst"
          " (skew: late capture less early launch less the timer's reconvergence credit)")
    quantities = [("skew", "Skew"), ("ocv_timer", "OCV timer"), ("ocv_own", "OCV 5% x unshared")]
    for side in ("before", "signoff"):
        for mode in MODES:
            print(f"chain links: {side} {mode}")
            print("chain links: " + f"{'Kind':16s} " + " ".join(f"{title:>20s}" for _, title in quantities)
                  + f" {'Mean capture late':>18s}")
            for kind, title in KINDS:
                rows = [tables[side, mode][key] for key in final if kinds[key] == kind and key in tables[side, mode]]
                text = []
                for name, _ in quantities:
                    values = [row[name] for row in rows if row[name] is not None]
                    text.append(f"{statistics.median(values):+9.1f} {max(values):+9.1f} ".rjust(20) if values
                                else f"{'-':>20s}")
                mean = statistics.mean(row["capture_late"] for row in rows) if rows else 0.0
                print("chain links: " + f"{title:16s} " + " ".join(text) + f" {mean:18.1f}")

    # Estimated against sign-off hold slack at every endpoint of the final layout
    print()
    print("chain links: Optimism of the estimates, estimated hold slack less sign-off hold slack at FF in ps,"
          " on the final database")
    print("chain links: " + f"{'Mode':6s} {'Estimate':24s} {'Endpoints':10s} {'Count':>6s} {'Worst':>7s} {'99.9%':>7s}"
          f" {'99%':>7s} {'Median':>7s}")
    worst_needed = {}
    for mode in MODES:
        signoff = read_endpoints(os.path.join(args.tables, f"endpoints_final_spef_{mode}.tsv"), mode, "spef")
        for wires, title, stage, margin in estimates:
            path = os.path.join(args.tables, f"endpoints_final_{wires}_{mode}.tsv")
            if wires == "global" and not os.path.isfile(path):
                print(f"chain links: {mode:6s} {title:24s} not measured")
                continue
            estimate = read_endpoints(path, mode, wires)
            missing = set(signoff) ^ set(estimate)
            if len(missing) > 0.01 * len(signoff):
                fail(f"{path} and the sign-off table share too few endpoints ({len(missing)} differ)")
            common = [end for end in signoff if end in estimate]
            groups = [("all", common), ("SI", [end for end in common if end.endswith("/SI")]),
                      (f"est. <= {args.margin_near:.0f} ps", [end for end in common if estimate[end] <= args.margin_near])]
            for group, ends in groups:
                if not ends:
                    print(f"chain links: {mode:6s} {title:24s} {group:10s} {0:6d}")
                    continue
                gaps = [estimate[end] - signoff[end] for end in ends]
                print(f"chain links: {mode:6s} {title:24s} {group:10s} {len(ends):6d} {max(gaps):+7.1f}"
                      f" {percentile(gaps, 0.999):+7.1f} {percentile(gaps, 0.99):+7.1f} {statistics.median(gaps):+7.1f}")
                if group == "SI":
                    continue
                key = (wires, title, stage, margin)
                worst_needed.setdefault(key, {})
                worst_needed[key][group] = max(worst_needed[key].get(group, -1e9), max(gaps))
            worst_end = max(common, key=lambda end: estimate[end] - signoff[end])
            print(f"chain links: {mode:6s} {title:24s} most optimistic at {worst_end}: estimate"
                  f" {estimate[worst_end]:+.1f}, sign-off {signoff[worst_end]:+.1f}")

    # Hold cells by the stage report's rule against the records
    # The stage report counts every instance named hold<N> or of an HB master, recorded or not.
    if args.layout:
        components = dict(read_components(args.layout))
        counted = {name: master for name, master in components.items() if name.startswith("hold") or master.startswith("HB")}
        missing = [name for name in repair_of if name not in components]
        if missing:
            fail(f"{len(missing)} recorded hold cells are not in {args.layout}, such as {missing[0]}")
        extra = {}
        for name, master in counted.items():
            if name in repair_of:
                continue
            group = re.sub(r"\d+$", "<N>", name)
            extra[group, master] = extra.get((group, master), 0) + 1
        print()
        print(f"chain links: Hold cells of {args.layout}: {len(counted)} by the stage report's rule,"
              f" {len(repair_of)} recorded, {len(counted) - len(repair_of)} more")
        for (group, master), count in sorted(extra.items(), key=lambda item: -item[1]):
            print(f"chain links: {count:6d} unrecorded {group:20s} {master}")

    # Margin each repair needs
    print()
    print("chain links: Worst optimism over both modes, which a repair's margin must cover for a path repaired to it"
          " to meet 0 at sign-off")
    near = f"est. <= {args.margin_near:.0f} ps"
    for (wires, title, stage, margin), groups in worst_needed.items():
        print(f"chain links: {stage:22s} on the {title:22s} applies {margin:5.1f} ps; worst optimism"
              f" {groups['all']:+6.1f} ps over all endpoints, {groups.get(near, 0.0):+6.1f} ps over those {near}")
    print("chain links: done")


if __name__ == "__main__":
    main()
