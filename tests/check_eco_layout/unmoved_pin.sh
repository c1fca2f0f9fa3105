#!/usr/bin/env bash
# ECO layout check on an edited net that lacks a pin the edit moved to it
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

# Take the first added pin of an edited net off that net
echo "unmoved pin: writing $work_dir/unmoved_pin.def"
read -r edited_net cell pin < <(python3 - "$eco_def" "$nets" "$moves" "$work_dir/unmoved_pin.def" <<'PYTHON'
import sys

eco_def, nets, moves, out_def = sys.argv[1:]
new_names = set(open(nets).read().split())
added = [line.split()[1:4] for line in open(moves) if line.split()[:1] == ["added"]]
net, cell, pin = next(words for words in added if words[0] not in new_names)
connection = f"( {cell} {pin} )"
in_nets = False
current = None
done = False
with open(eco_def) as source, open(out_def, "w") as out:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif in_nets and line.startswith("    - "):
            current = line.split()[1]
        if in_nets and not done and current == net and connection in line and "ROUTED" not in line:
            line = line.replace(" " + connection, "", 1)
            done = True
        out.write(line)
print(net if done else "None", cell, pin)
PYTHON
)
if [ "$edited_net" = None ]; then
  echo "unmoved pin: FAIL, no added pin found on an edited net"
  exit 1
fi
echo "unmoved pin: took $cell/$pin off $edited_net"

# Expect the check to name that net and pin
echo "unmoved pin: running the check"
if python3 scripts/check_eco_layout.py --start "$start_def" --eco "$work_dir/unmoved_pin.def" --nets "$nets" \
    --moves "$moves" --trimmed "$trimmed" --handed "$handed" --tech-lef "$tech_lef" --frozen $frozen \
    > "$work_dir/unmoved_pin.log" 2>&1; then
  cat "$work_dir/unmoved_pin.log"
  echo "unmoved pin: FAIL, the check passed an edited net without its moved pin"
  exit 1
fi
cat "$work_dir/unmoved_pin.log"
if ! grep -qF "check eco layout: $edited_net connects $cell/$pin against the moves" "$work_dir/unmoved_pin.log"; then
  echo "unmoved pin: FAIL, the check missed $cell/$pin of $edited_net"
  exit 1
fi
echo "unmoved pin: PASS, the check refused $edited_net without $cell/$pin"
