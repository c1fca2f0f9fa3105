#!/usr/bin/env bash
# Scan shift check on a flop whose scan enable is tied off
set -euo pipefail

good_netlist=$1
chains=$2
shift 2
work_dir=$(dirname "$good_netlist")/check_scan_shift_test
mkdir -p "$work_dir"

# Tie SE of the last flop of chain 5 low, so that it captures functional data while the rest shift
flop=$(awk '$1 == "chain" && $2 == 5 {print $6}' "$chains" | sed 's/\\//g')
echo "unselected flop: tying SE of $flop low in $work_dir/unselected.v"
python3 - "$good_netlist" "$work_dir/unselected.v" "$flop" <<'PYTHON'
import re
import sys

source, target, flop = sys.argv[1:]
text = open(source).read()
start = text.find("\\" + flop + " ")
if start < 0:
    sys.exit(f"unselected flop: {flop} is not in {source}")
end = text.index(";", start)
statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"unselected flop: {flop} has no SE pin")
open(target, "w").write(text[:start] + statement + text[end:])
PYTHON

# Expect the simulation to miss on chain 5 and on no other chain
echo "unselected flop: running the check"
if python3 -u scripts/check_scan_shift.py --netlist "$work_dir/unselected.v" --chains "$chains" \
    --work "$work_dir/run" "$@" > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "unselected flop: FAIL, the check passed a chain with an unselected flop"
  exit 1
fi
cat "$work_dir/check.log"
if ! grep -q "^check scan shift: chain 5 [0-9]* bits compared, [1-9][0-9]* wrong" "$work_dir/check.log" \
    || [ "$(grep -c 'bits compared, [1-9][0-9]* wrong' "$work_dir/check.log")" -ne 1 ]; then
  echo "unselected flop: FAIL, the check missed for another reason"
  exit 1
fi
echo "unselected flop: PASS, the check refused the chain"
