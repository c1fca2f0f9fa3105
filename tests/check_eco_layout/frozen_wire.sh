#!/usr/bin/env bash
# ECO layout check on an edited net that has lost a wire above M3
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

# Drop the first M4 wire of the first edited net that has one
echo "frozen wire: writing $work_dir/frozen_wire.def"
edited_net=$(python3 - "$eco_def" "$moves" "$work_dir/frozen_wire.def" <<'PYTHON'
import re
import sys

eco_def, moves, out_def = sys.argv[1:]
edited = {line.split()[1] for line in open(moves) if line.strip()}
in_nets = False
net = None
dropped = None
with open(eco_def) as source, open(out_def, "w") as out:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif in_nets and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif in_nets and dropped is None and net in edited and re.match(r"\s+NEW M4 \( \S+ \S+ \) \( ", line):
            dropped = net
            continue
        out.write(line)
print(dropped)
PYTHON
)
echo "frozen wire: dropped an M4 wire of $edited_net"

# Expect the check to name that net and layer
echo "frozen wire: running the check"
if python3 scripts/check_eco_layout.py --start "$start_def" --eco "$work_dir/frozen_wire.def" --nets "$nets" \
    --moves "$moves" --trimmed "$trimmed" --handed "$handed" --tech-lef "$tech_lef" --frozen $frozen \
    > "$work_dir/frozen_wire.log" 2>&1; then
  cat "$work_dir/frozen_wire.log"
  echo "frozen wire: FAIL, the check passed a layout that changes M4"
  exit 1
fi
cat "$work_dir/frozen_wire.log"
if ! grep -qF "check eco layout: $edited_net changes the frozen layer M4" "$work_dir/frozen_wire.log"; then
  echo "frozen wire: FAIL, the check missed the M4 wire of $edited_net"
  exit 1
fi
echo "frozen wire: PASS, the check refused the lost M4 wire of $edited_net"
