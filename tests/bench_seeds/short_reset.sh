#!/usr/bin/env bash
# Seed sweep on a bench whose power-up reset is too short
set -euo pipefail

design=$1
work=$2
shift 2
rm -rf "$work"
mkdir -p "$work"

# Shorten the power-up overlap to the 7 clk_core cycles of the earlier bench
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][-1])' "$design")
awk '
  /task automatic power_up/ { inside = 1 }
  inside && /#\(6\.0 \* hclk_half/ { print "    #(7.0 * core_period);"; inside = 0; changed = 1; next }
  { print }
  END { if (!changed) exit 1 }' "$bench_top" > "$work/drava_trg_tb.sv"
python3 - "$design" "$work" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["files"][-1] = sys.argv[2] + "/drava_trg_tb.sv"
json.dump(design, open(sys.argv[2] + "/design.json", "w"), indent=1)
PY

# Expect the sweep to find the seeds that arm the core before the first COMMIT
echo "test bench seeds: reset_core from 30 start states with the 7 ns power-up reset of the earlier bench"
if python3 -u scripts/bench_seeds.py --design "$work/design.json" --only test=reset_core --seeds 1-30 \
    --jobs 8 --models "$@" --out "$work/sweep" > "$work/sweep.log" 2>&1; then
  cat "$work/sweep.log"
  echo "test bench seeds: FAIL, the sweep passed a bench with a short power-up reset"
  exit 1
fi
if ! grep -q "^bench seeds: FAIL" "$work/sweep.log"; then
  cat "$work/sweep.log"
  echo "test bench seeds: FAIL, the sweep did not finish"
  exit 1
fi
grep "^test=reset_core" "$work/sweep.log"
echo "test bench seeds: PASS, the sweep fails the short power-up reset"
