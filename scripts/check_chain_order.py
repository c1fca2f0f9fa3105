#!/usr/bin/env python3
# Scan chain order check

import argparse
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--order", default="build/cts/scan_order.txt")
parser.add_argument("--rules", default="build/cts/scan_rules.txt")
args = parser.parse_args()


def fail(message):
    print(f"check chain order: FAIL, {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return [(number, line.split()) for number, line in enumerate(handle, 1)
                    if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the rules of the stitch
chain_counts = {}
flop_domain = {}
second_of = {}
spares = set()
for number, words in read_lines(args.rules):
    if words[0] == "chains" and len(words) == 3 and words[2].isdigit():
        chain_counts[words[1]] = int(words[2])
    elif words[0] == "flop" and len(words) == 3:
        flop_domain[words[1]] = words[2]
    elif words[0] == "pair" and len(words) == 3:
        second_of[words[1]] = words[2]
    elif words[0] == "spare" and len(words) == 2:
        spares.add(words[1])
    else:
        fail(f"{args.rules} line {number} is not understood")
if not chain_counts or not flop_domain:
    fail(f"{args.rules} names no chains or no flops")
first_of = {second: first for first, second in second_of.items()}
print(f"check chain order: {len(flop_domain)} flops, {len(second_of)} synchronizer pairs, {len(spares)} spare flops, "
      f"chains {', '.join(f'{count} {domain}' for domain, count in chain_counts.items())}")

# Read the order
chains = defaultdict(list)
chain_domain = {}
for number, words in read_lines(args.order):
    if len(words) != 6 or not words[0].isdigit() or not words[2].isdigit():
        fail(f"{args.order} line {number} is not understood")
    chain, domain, position, name, leaf, stage = int(words[0]), words[1], int(words[2]), words[3], words[4], words[5]
    if position != len(chains[chain]):
        fail(f"chain {chain} has position {position} where {len(chains[chain])} was due")
    if chain_domain.setdefault(chain, domain) != domain:
        fail(f"chain {chain} is listed in {chain_domain[chain]} and {domain}")
    expected_stage = "first" if name in second_of else "second" if name in first_of else "-"
    if stage != expected_stage:
        fail(f"{name} is marked {stage}, but it is {expected_stage} by the rules")
    chains[chain].append(name)
if sorted(chains) != list(range(len(chains))):
    fail(f"chains {sorted(chains)} are not numbered from 0 in turn")
print(f"check chain order: {len(chains)} chains of {sum(len(flops) for flops in chains.values())} flops read")

# Check that every flop is chained once in its own domain, and no spare is
faults = []
place = {}
for chain, flops in chains.items():
    for position, name in enumerate(flops):
        if name in spares:
            faults.append(f"spare flop {name} is in chain {chain}")
        elif name not in flop_domain:
            faults.append(f"chain {chain} holds {name}, which is no scan flop")
        elif flop_domain[name] != chain_domain[chain]:
            faults.append(f"{name} of {flop_domain[name]} is in {chain_domain[chain]} chain {chain}")
        if name in place:
            faults.append(f"{name} is in chain {place[name][0]} and chain {chain}")
        place[name] = (chain, position)
missing = [name for name in flop_domain if name not in place]
if missing:
    faults.append(f"{len(missing)} flops are in no chain, {missing[0]} first")

# Check the synchronizer pairs
for first, second in second_of.items():
    if first not in place or second not in place:
        continue
    chain, position = place[first]
    if position == len(chains[chain]) - 1:
        faults.append(f"chain {chain} ends on the synchronizer first stage {first}")
    elif chains[chain][position + 1] != second:
        faults.append(f"synchronizer {first} in chain {chain} is followed by {chains[chain][position + 1]}, not {second}")

# Check the chain counts and lengths of each domain
for domain, count in chain_counts.items():
    lengths = [len(flops) for chain, flops in sorted(chains.items()) if chain_domain[chain] == domain]
    print(f"check chain order: {domain} chain lengths {', '.join(str(length) for length in lengths)}")
    if len(lengths) != count:
        faults.append(f"{domain} has {len(lengths)} chains, not {count}")
    elif max(lengths) - min(lengths) > 1:
        faults.append(f"{domain} chain lengths run from {min(lengths)} to {max(lengths)}")
for domain in set(chain_domain.values()) - set(chain_counts):
    faults.append(f"chains of {domain}, which the rules do not name")

for fault in faults[:20]:
    print(f"check chain order: {fault}")
if faults:
    fail(f"{len(faults)} broken rules")
print("check chain order: PASS")
