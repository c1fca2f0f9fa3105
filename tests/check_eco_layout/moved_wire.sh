#!/usr/bin/env bash
# ECO layout check on a held net whose M2 wire has moved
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

# Move the first M2 wire of the first net that the ECO holds by one M2 track
echo "moved wire: writing $work_dir/moved_wire.def"
held_net=$(python3 - "$eco_def" "$nets" "$moves" "$work_dir/moved_wire.def" <<'PYTHON'
import re
import sys

eco_def, nets, moves, out_def = sys.argv[1:]
listed = set(open(nets).read().split()) | {line.split()[1] for line in open(moves) if line.strip()}
in_nets = False
net = None
moved = None
with open(eco_def) as source, open(out_def, "w") as out:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("    - "):
            net = line.split()[1]
        elif in_nets and moved is None and net not in listed:
            match = re.match(r"(\s+NEW M2 \( -?\d+ )(-?\d+)( \) \( \S+ \* \)\s*)$", line)
            if match:
                line = match.group(1) + str(int(match.group(2)) + 36) + match.group(3)
                moved = net
        out.write(line)
print(moved)
PYTHON
)
if [ "$held_net" = None ]; then
  echo "moved wire: FAIL, no held net has an M2 wire to move"
  exit 1
fi
echo "moved wire: moved an M2 wire of $held_net"

# Expect the check to name that net
echo "moved wire: running the check"
if python3 scripts/check_eco_layout.py --start "$start_def" --eco "$work_dir/moved_wire.def" --nets "$nets" \
    --moves "$moves" --trimmed "$trimmed" --handed "$handed" --tech-lef "$tech_lef" --frozen $frozen > "$work_dir/moved_wire.log" 2>&1; then
  cat "$work_dir/moved_wire.log"
  echo "moved wire: FAIL, the check passed a layout with a moved wire"
  exit 1
fi
cat "$work_dir/moved_wire.log"
if ! grep -qF "check eco layout: net $held_net differs in its wiring below" "$work_dir/moved_wire.log"; then
  echo "moved wire: FAIL, the check missed $held_net"
  exit 1
fi
echo "moved wire: PASS, the check refused the moved wire of $held_net"
