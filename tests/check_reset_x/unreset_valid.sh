#!/usr/bin/env bash
# Reset check on a netlist whose ts_valid0 register has lost its reset
set -euo pipefail

good_netlist=$1
shift
work_dir=$(dirname "$good_netlist")/check_reset_x_test
mkdir -p "$work_dir"

# Feed the register behind ts_valid0 from its own output, so that it keeps its unknown start
echo "unreset valid: rewiring the ts_valid0 register in $work_dir/unreset.v"
python3 - "$good_netlist" "$work_dir/unreset.v" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
statements = text.split(";")
driver = {}
for index, statement in enumerate(statements):
    match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
    for pin in ("Y", "QN"):
        if pin in pins:
            driver[pins[pin]] = (index, match.group(1), pins)

# Walk back through buffers and inverters to the register
net = "ts_valid0"
while True:
    if net not in driver:
        sys.exit(f"unreset valid: nothing drives {net}")
    index, cell, pins = driver[net]
    if "QN" in pins and "D" in pins:
        break
    if not re.match(r"^(BUF|INV|HB)", cell):
        sys.exit(f"unreset valid: {net} comes from {cell}, not a register")
    net = pins["A"]
print(f"unreset valid: register {cell} drives {net}")
statements[index], count = re.subn(r"\.D\([^()]*\)", f".D({pins['QN']})", statements[index])
if count != 1:
    sys.exit("unreset valid: the register has no D pin")
open(target, "w").write(";".join(statements))
PYTHON

# Expect the simulation to find ts_valid0 unknown
echo "unreset valid: running the check"
if python3 -u scripts/check_reset_x.py --netlist "$work_dir/unreset.v" --work "$work_dir/run" "$@" \
    > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "unreset valid: FAIL, the check passed an unknown ts_valid0"
  exit 1
fi
cat "$work_dir/check.log"
if ! grep -q "^check reset x: at [0-9]* ts_valid0 x" "$work_dir/check.log" \
    || grep -q "^check reset x: bus response checked on [0-9]* bus edges, [1-9]" "$work_dir/check.log"; then
  echo "unreset valid: FAIL, the check missed for another reason"
  exit 1
fi
echo "unreset valid: PASS, the check refused the netlist"
