#!/usr/bin/env bash
# Seed sweep of a bench that ends some runs without a verdict
set -euo pipefail

design=$1
sources=$2
work=$3
simulator=${4:-fourstate}
rm -rf "$work"
mkdir -p "$work"

# Copy the sources and end seed 1 with no verdict and seed 3 with a stop before it
cp -r "$sources/rtl" "$sources/tb" "$work/"
python3 - "$work/tb/drava_trg_tb.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = '      $display("BENCH PASS");\n'
new = ('      if (seed == 3) begin\n'
       '        $fatal(1, "stopped before the verdict");\n'
       '      end\n'
       '      if (seed != 1) begin\n'
       '        $display("BENCH PASS");\n'
       '      end\n')
if text.count(old) != 1:
    sys.exit("no verdict: the BENCH PASS line is not found exactly once in " + path)
open(path, "w").write(text.replace(old, new))
PY

# Expect the sweep to fail seeds 1 and 3 and to pass seed 2
echo "test seed sweep: $simulator, seeds 1 to 3 of a bench that gives seed 1 no verdict and stops seed 3"
if python3 -u scripts/seed_sweep.py --design "$design" --sources "$work" --simulator "$simulator" --seeds 1-3 \
    --label no_verdict --out "$work/sweep" > "$work/sweep.log" 2>&1; then
  cat "$work/sweep.log"
  echo "test seed sweep: FAIL, the sweep passed runs without a verdict"
  exit 1
fi
if ! grep -q "^no_verdict .* 1 3$" "$work/sweep.log" || ! grep -q "^  seed 1: no verdict" "$work/sweep.log" \
    || ! grep -q "^  seed 3: " "$work/sweep.log"; then
  cat "$work/sweep.log"
  echo "test seed sweep: FAIL, the sweep did not fail exactly seeds 1 and 3"
  exit 1
fi
grep "^no_verdict \|^  seed " "$work/sweep.log"
echo "test seed sweep: PASS, the sweep fails the runs without a verdict"
