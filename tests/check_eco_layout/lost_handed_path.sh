#!/usr/bin/env bash
# ECO layout check on a new net that lacks a path handed to it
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

# Drop the first handed path that stands on a line of its own in the new net
echo "lost handed path: writing $work_dir/lost_handed_path.def"
new_net=$(python3 - "$eco_def" "$handed" "$work_dir/lost_handed_path.def" <<'PYTHON'
import sys

eco_def, handed, out_def = sys.argv[1:]
paths = {}
for line in open(handed):
    if line.strip():
        old_net, new_net, path = line.split(None, 2)
        paths.setdefault(new_net, set()).add(" ".join(path.split()))
in_nets = False
net = None
dropped = None
with open(eco_def) as source, open(out_def, "w") as out:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif in_nets and line.startswith("    - "):
            net = line.split()[1]
        elif in_nets and dropped is None and net in paths and line.split()[:1] == ["NEW"]:
            if " ".join(line.split()[1:]) in paths[net]:
                dropped = net
                continue
        out.write(line)
print(dropped)
PYTHON
)
if [ "$new_net" = None ]; then
  echo "lost handed path: FAIL, no handed path found in the new nets"
  exit 1
fi
echo "lost handed path: dropped a handed path of $new_net"

# Expect the check to name that net
echo "lost handed path: running the check"
if python3 scripts/check_eco_layout.py --start "$start_def" --eco "$work_dir/lost_handed_path.def" --nets "$nets" \
    --moves "$moves" --trimmed "$trimmed" --handed "$handed" --tech-lef "$tech_lef" --frozen $frozen \
    > "$work_dir/lost_handed_path.log" 2>&1; then
  cat "$work_dir/lost_handed_path.log"
  echo "lost handed path: FAIL, the check passed a new net without its handed path"
  exit 1
fi
cat "$work_dir/lost_handed_path.log"
if ! grep -qF "check eco layout: $new_net lacks the path" "$work_dir/lost_handed_path.log"; then
  echo "lost handed path: FAIL, the check missed the lost path of $new_net"
  exit 1
fi
echo "lost handed path: PASS, the check refused $new_net without its handed path"
