#!/usr/bin/env python3
# Scan chain record of an ECO layout

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True, help="chain record of the start layout (chain N DOMAIN LENGTH FIRST LAST)")
parser.add_argument("--order", required=True, help="traced chain order of the start layout")
parser.add_argument("--edit-log", required=True, help="log of the ECO edit, with a line for each flop put in a chain")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"eco chains: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read the start's record and the chain of each flop
record = {}
for line in open(args.record):
    words = line.split()
    if len(words) != 6 or words[0] != "chain":
        fail(f"unreadable line in {args.record}: {line.strip()}")
    record[int(words[1])] = words[2:]
chain_of = {}
chain = None
for line in open(args.order):
    header = re.match(r"chain (\d+) ", line)
    if header:
        chain = int(header.group(1))
        continue
    element = re.match(r"\s+\d+ (\S+) inverters \d+$", line)
    if element and chain is not None:
        chain_of[plain(element.group(1))] = chain
if sorted(record) != sorted(set(chain_of.values())):
    fail(f"{args.record} and {args.order} list other chains")

# Lengthen each chain that the ECO put a flop in
added = 0
for line in open(args.edit_log):
    link = re.match(r"eco: link \S+ feeds (\S+), whose output feeds (\S+)/SI$", line.strip())
    if not link:
        continue
    cell = plain(link.group(2))
    if cell not in chain_of:
        fail(f"{cell} is in no chain of {args.order}")
    entry = record[chain_of[cell]]
    entry[1] = str(int(entry[1]) + 1)
    added += 1
    print(f"eco chains: {link.group(1)} joins chain {chain_of[cell]} ahead of {cell}, {entry[1]} flops")
if added == 0:
    fail(f"no flop was put in a chain in {args.edit_log}")
with open(args.out, "w") as out:
    for number in sorted(record):
        out.write(" ".join(["chain", str(number)] + record[number]) + "\n")
print(f"eco chains: wrote {args.out}, {added} flops added")
