#!/usr/bin/env bash
# The unit slack summary must refuse a table with a line that it can't read, and a log without a loop's path
set -euo pipefail

table=$1
log=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Break one slack figure
echo "unit slack test: a slack that is not a number"
sed '3s/\t[-0-9.]*$/\tslack/' "$table" > "$work/broken.tsv"
if python3 scripts/unit_slack.py "$work/broken.tsv" > "$work/broken.log" 2>&1; then
  echo "unit slack test: FAIL a broken table was read"
  exit 1
fi
grep "can't be read" "$work/broken.log"

# Drop the extrema address section
echo "unit slack test: a log without the extrema address path"
sed '/report endpoints: extrema read address/,$d' "$log" > "$work/short.log"
if python3 scripts/unit_slack.py "$table" --log "$work/short.log" > "$work/short.out" 2>&1; then
  echo "unit slack test: FAIL a log without a loop's path was read"
  exit 1
fi
grep "no path for" "$work/short.out"
echo "unit slack test: PASS"
