#!/usr/bin/env bash
# ECO layout check on an edited net that has lost a wire the trim did not report
set -euo pipefail

start_def=$1
eco_def=$2
nets=$3
moves=$4
trimmed=$5
handed=$6
tech_lef=$7
frozen=$8
work_dir=$(dirname "$eco_def")/check_eco_layout_test
mkdir -p "$work_dir"

# Drop the first M2 wire of the first edited net that has one, which is a wire of the start
echo "untrimmed wire: writing $work_dir/untrimmed_wire.def"
edited_net=$(python3 - "$eco_def" "$moves" "$work_dir/untrimmed_wire.def" <<'PYTHON'
import re
import sys

eco_def, moves, out_def = sys.argv[1:]
edited = {line.split()[1] for line in open(moves) if line.strip()}
lines = open(eco_def).readlines()
in_nets = False
net = None
target = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif in_nets and line.lstrip().startswith("- "):
        net = line.split()[1]
    elif in_nets and target is None and net in edited and re.match(r"\s+NEW M2 \( \S+ \S+ \) \( \S+ \S+ \)\s*$", line):
        target = number
        chosen = net
with open(out_def, "w") as out:
    out.writelines(lines[:target] + lines[target + 1:])
print(chosen)
PYTHON
)
echo "untrimmed wire: dropped an M2 wire of $edited_net"

# Expect the check to name that net
echo "untrimmed wire: running the check"
if python3 scripts/check_eco_layout.py --start "$start_def" --eco "$work_dir/untrimmed_wire.def" --nets "$nets" \
    --moves "$moves" --trimmed "$trimmed" --handed "$handed" --tech-lef "$tech_lef" --frozen $frozen \
    > "$work_dir/untrimmed_wire.log" 2>&1; then
  cat "$work_dir/untrimmed_wire.log"
  echo "untrimmed wire: FAIL, the check passed a layout with an unreported lost wire"
  exit 1
fi
cat "$work_dir/untrimmed_wire.log"
if ! grep -qE "check eco layout: $edited_net lost [0-9]+ paths, and the trim reported [0-9]+" "$work_dir/untrimmed_wire.log"; then
  echo "untrimmed wire: FAIL, the check missed the lost wire of $edited_net"
  exit 1
fi
echo "untrimmed wire: PASS, the check refused the unreported lost wire of $edited_net"
