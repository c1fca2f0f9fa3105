#!/usr/bin/env bash
# Chain order check on orders with a split pair, a moved flop and a chained spare
set -euo pipefail

order=${1:-build/cts/scan_order.txt}
rules=${2:-build/cts/scan_rules.txt}
work_dir=$(dirname "$order")/check_chain_order_test
mkdir -p "$work_dir"

# Pass the order as written
echo "broken order: checking $order as written"
if ! python3 scripts/check_chain_order.py --order "$order" --rules "$rules" > "$work_dir/good.log" 2>&1; then
  cat "$work_dir/good.log"
  echo "broken order: FAIL, the check refused the order as written"
  exit 1
fi

# Break the order in three ways
python3 - "$order" "$rules" "$work_dir" <<'PYTHON'
import sys
from collections import defaultdict

order, rules, work_dir = sys.argv[1:]
lines = [line for line in open(order) if line.strip() and not line.startswith("#")]
rows = [line.split() for line in lines]

def write(name, rows):
    with open(f"{work_dir}/{name}.txt", "w") as handle:
        for row in rows:
            handle.write(" ".join(row) + "\n")

def renumber(rows):
    positions = defaultdict(int)
    for row in rows:
        row[2] = str(positions[row[0]])
        positions[row[0]] += 1
    return rows

# Swap a synchronizer second stage with the flop after it
split = [list(row) for row in rows]
index = next(i for i, row in enumerate(split) if row[5] == "second" and i + 1 < len(split) and split[i + 1][0] == row[0])
split[index][3:], split[index + 1][3:] = split[index + 1][3:], split[index][3:]
write("split_pair", split)

# Move the last flop of the shortest clk_core chain to the end of the longest one
moved = [list(row) for row in rows]
lengths = defaultdict(int)
for row in moved:
    if row[1] == "clk_core":
        lengths[row[0]] += 1
short = min(lengths, key=lambda chain: (lengths[chain], int(chain)))
long = max(lengths, key=lambda chain: (lengths[chain], -int(chain)))
flop = max((i for i, row in enumerate(moved) if row[0] == short and row[5] == "-"), key=lambda i: int(moved[i][2]))
row = moved.pop(flop)
row[0] = long
end = max(i for i, other in enumerate(moved) if other[0] == long)
moved.insert(end + 1, row)
write("moved_flop", renumber(moved))

# Chain a spare flop at the end of chain 0
spare = next(line.split()[1] for line in open(rules) if line.startswith("spare "))
chained = [list(row) for row in rows]
end = max(i for i, row in enumerate(chained) if row[0] == "0")
chained.insert(end + 1, ["0", chained[end][1], "0", spare, "-", "-"])
write("chained_spare", renumber(chained))
PYTHON

# Expect each broken order to fail on its own fault
failed=0
for case in split_pair:followed moved_flop:"chain lengths run" chained_spare:"spare flop .* is in chain"; do
  name=${case%%:*}
  expected=${case#*:}
  echo "broken order: checking $name"
  if python3 scripts/check_chain_order.py --order "$work_dir/$name.txt" --rules "$rules" > "$work_dir/$name.log" 2>&1; then
    cat "$work_dir/$name.log"
    echo "broken order: FAIL, the check passed $name"
    failed=1
  elif ! grep -q "^check chain order: .*$expected" "$work_dir/$name.log"; then
    cat "$work_dir/$name.log"
    echo "broken order: FAIL, the check refused $name without naming its fault"
    failed=1
  else
    grep "^check chain order: FAIL\|$expected" "$work_dir/$name.log" | head -2
  fi
done

# Expect a missing rules file to fail too
echo "broken order: checking a missing rules file"
if python3 scripts/check_chain_order.py --order "$order" --rules "$work_dir/no_rules.txt" > "$work_dir/no_rules.log" 2>&1; then
  echo "broken order: FAIL, the check passed without its rules"
  failed=1
fi
grep "^check chain order: FAIL" "$work_dir/no_rules.log"

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "broken order: PASS, every broken order was refused"
