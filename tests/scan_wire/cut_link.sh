#!/bin/bash
# The scan wire measure must fail on a chain whose link is cut
# Usage: tests/scan_wire/cut_link.sh DEF
set -u
def=$1
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

# Drop the first scan input connection of the DEF's nets
echo "scan wire test: layout with one scan input taken off its net"
awk '!done && /^ *- / {net = 1} net && !done && / SI \)/ {sub(/\( [^()]* SI \)/, ""); done = 1} {print}' "$def" > $work/cut.def
if cmp -s "$def" $work/cut.def; then
  echo "scan wire test: FAIL no SI connection was found to cut"
  exit 1
fi
if python3 scripts/scan_wire.py --def $work/cut.def > $work/log 2>&1; then
  echo "scan wire test: FAIL the cut chain was measured"
  exit 1
fi
tail -1 $work/log
echo "scan wire test: PASS the cut chain was refused"
