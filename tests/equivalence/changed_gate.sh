#!/usr/bin/env bash
# Equivalence proof on a netlist with one gate changed
set -euo pipefail

netlist=$1
synth_dir=$2
work_dir=$(dirname "$netlist")/equivalence_test
mkdir -p "$work_dir"

# Swap the inverter or buffer that drives ts_valid0 for its opposite, so that the output flips
echo "changed gate: writing $work_dir/changed.v"
python3 - "$netlist" "$work_dir/changed.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"\b(INV|BUF)x\d+f?_ASAP7_75t_(\w+) (\S+) \(\.A\(([^)]+)\),\s*\.Y\(ts_valid0\)\);")
match = pattern.search(text)
if not match:
    sys.exit("no inverter or buffer drives ts_valid0")
opposite = "BUFx2" if match.group(1) == "INV" else "INVx2"
change = f"{opposite}_ASAP7_75t_{match.group(2)} {match.group(3)} (.A({match.group(4)}),\n    .Y(ts_valid0));"
open(sys.argv[2], "w").write(text[:match.start()] + change + text[match.end():])
print(f"changed gate: {match.group(3)} is now {opposite}")
PYTHON

# Expect the proof to fail
echo "changed gate: proving the changed netlist"
if $EQ_RUN "$synth_dir" "$work_dir/changed.v" "$work_dir/proof"; then
  echo "changed gate: FAIL, the proof passed a changed netlist"
  exit 1
fi
echo "changed gate: PASS, the proof refused the changed netlist"
