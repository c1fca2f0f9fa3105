#!/usr/bin/env bash
# ECO splice of a branch whose routed pins differ from the list
set -euo pipefail

trimmed_def=$1
routed_def=$2
route_nets=$3
branches=$4
work_dir=$(dirname "$trimmed_def")/eco_splice_test
mkdir -p "$work_dir"

# Name another pin for the first branch
echo "wrong branch: writing $work_dir/branches.txt"
awk 'NR == 1 { $NF = ($NF == "A" ? "B" : "A") } { print }' "$branches" > "$work_dir/branches.txt"
branch=$(awk 'NR == 1 { print $2 }' "$branches")

# Expect the splice to refuse that branch
echo "wrong branch: running the splice"
if python3 scripts/eco_splice.py --edited "$trimmed_def" --routed "$routed_def" --nets "$route_nets" \
    --branches "$work_dir/branches.txt" --out "$work_dir/spliced.def" > "$work_dir/splice.log" 2>&1; then
  cat "$work_dir/splice.log"
  echo "wrong branch: FAIL, the splice went through"
  exit 1
fi
cat "$work_dir/splice.log"
if ! grep -qF "eco splice: FAIL, $branch has other connections" "$work_dir/splice.log"; then
  echo "wrong branch: FAIL, the splice stopped for another reason"
  exit 1
fi
echo "wrong branch: PASS, the splice refused the pins of $branch"
