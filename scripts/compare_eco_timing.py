#!/usr/bin/env python3
# Endpoint slack before and after the ECO

import argparse
import sys

AHB_ENDPOINTS = ["ahb_hrdata[0]", "ahb_hrdata[8]", "ahb_hresp", "ahb_hreadyout", "u_ahb.error_second$_SDFF_PP0_/D"]


def read_table(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"compare eco timing: FAIL {path} line {number} is not endpoint, slack, startpoint")
                slacks[fields[0].replace("\\", "")] = (float(fields[1]), fields[2])
    except OSError as error:
        sys.exit(f"compare eco timing: FAIL {error}")
    if not slacks:
        sys.exit(f"compare eco timing: FAIL {path} holds no endpoint")
    return slacks


def read_touched(path):
    touched = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"compare eco timing: FAIL {path} line {number} is not endpoint, net")
                touched.setdefault(fields[0].replace("\\", ""), set()).add(fields[1])
    except OSError as error:
        sys.exit(f"compare eco timing: FAIL {error}")
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder with before_MODE_CORNER.tsv and after_MODE_CORNER.tsv")
    # The new wires couple to held nets beside them and move those nets' delays by a few ps. A larger change
    # on an endpoint that no rerouted net reaches means that a held wire or cell moved.
    parser.add_argument("--limit", type=float, default=5.0, help="largest slack change allowed on other endpoints, ps")
    # A spare flop that the ECO wired gains endpoints that the start had no check on.
    parser.add_argument("--wired", nargs="*", default=[], help="spare cells that the ECO wired, whose pins may be new endpoints")
    parser.add_argument("--worst", type=int, default=10, help="worst endpoints listed before and after")
    args = parser.parse_args()

    failed = False
    for mode in ("func", "shift"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            before = read_table(f"{args.tables}/before_{mode}_{corner}.tsv")
            after = read_table(f"{args.tables}/after_{mode}_{corner}.tsv")
            touched = read_touched(f"{args.tables}/before_{mode}_{corner}.tsv.touched")
            for endpoint, nets in read_touched(f"{args.tables}/after_{mode}_{corner}.tsv.touched").items():
                touched.setdefault(endpoint, set()).update(nets)
            if not touched:
                sys.exit("compare eco timing: FAIL no endpoint lies behind a rerouted net")
            print(f"compare eco timing: {mode} {check} at {corner}, {len(before)} endpoints before, {len(after)} after,"
                  f" {len(touched)} behind rerouted nets")

            # AHB endpoints behind the new logic
            for endpoint in AHB_ENDPOINTS:
                old = before.get(endpoint)
                new = after.get(endpoint)
                old_text = f"{old[0]:+9.1f}" if old else "     none"
                new_text = f"{new[0]:+9.1f}" if new else "     none"
                print(f"compare eco timing:   {endpoint:34s} {old_text} -> {new_text} ps")
                if new and new[0] < 0:
                    print(f"compare eco timing:   FAIL {endpoint} has negative slack")
                    failed = True

            # Worst endpoints on either side
            ranked = {side: sorted((value[0], end) for end, value in table.items())[:args.worst]
                      for side, table in (("before", before), ("after", after))}
            for rank in range(args.worst):
                texts = [f"{ranked[side][rank][0]:+8.1f} {ranked[side][rank][1]}" if rank < len(ranked[side]) else ""
                         for side in ("before", "after")]
                print(f"compare eco timing:   worst {rank + 1:2d} before {texts[0]:60s} after {texts[1]}")

            # New endpoints of the wired spares
            added = sorted(end for end in set(after) - set(before) if end.split("/")[0] in args.wired)
            for endpoint in added:
                print(f"compare eco timing:   new endpoint {endpoint} {after[endpoint][0]:+.1f} ps")
                if after[endpoint][0] < 0:
                    print(f"compare eco timing:   FAIL {endpoint} has negative slack")
                    failed = True

            # Largest change elsewhere
            missing = sorted((set(before) ^ set(after)) - set(added))
            if missing:
                print(f"compare eco timing:   FAIL {len(missing)} endpoints are in one table only, first {missing[0]}")
                failed = True
            behind = sorted(((after[end][0] - before[end][0], end) for end in set(before) & set(after)
                             if end in touched and end not in AHB_ENDPOINTS))
            if behind:
                for change, endpoint in (behind[0], behind[-1]):
                    print(f"compare eco timing:   behind rerouted nets {change:+.1f} ps at {endpoint}"
                          f" ({before[endpoint][0]:+.1f} -> {after[endpoint][0]:+.1f}, through"
                          f" {' '.join(sorted(touched[endpoint]))})")
            changes = sorted(((abs(after[end][0] - before[end][0]), end) for end in set(before) & set(after)
                              if end not in touched and end not in AHB_ENDPOINTS), reverse=True)
            change, endpoint = changes[0]
            print(f"compare eco timing:   largest change elsewhere {after[endpoint][0] - before[endpoint][0]:+.1f} ps at"
                  f" {endpoint} ({before[endpoint][0]:+.1f} -> {after[endpoint][0]:+.1f}), {len(changes)} endpoints")
            worst_before = min(value[0] for value in before.values())
            worst_after = min(value[0] for value in after.values())
            print(f"compare eco timing:   worst slack {worst_before:+.1f} -> {worst_after:+.1f} ps")
            if change > args.limit:
                print(f"compare eco timing:   FAIL a slack moved by more than {args.limit} ps")
                failed = True
            if worst_after < 0:
                failed = True

    print("compare eco timing: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
