#!/usr/bin/env bash
# The latest-time table must fail a clock pair or a bound that leaves less than one clk_core edge
set -euo pipefail

guide=${1:-doc/integration.rst}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Pass the 1.25 GHz grade and find its tables in the integration guide
echo "latest time test: T_hclk 4 ns, T_core 0.8 ns"
if ! python3 scripts/latest_time.py > "$work/nominal.log" 2>&1; then
  cat "$work/nominal.log"
  echo "latest time test: FAIL, the 1.25 GHz grade did not pass"
  exit 1
fi
tail -n 1 "$work/nominal.log"
python3 scripts/latest_time.py --rst > "$work/tables.rst" 2> /dev/null
contains() {
  python3 -c 'import sys; sys.exit(0 if open(sys.argv[2]).read() in open(sys.argv[1]).read() else 1)' "$1" "$2"
}
if ! contains "$guide" "$work/tables.rst"; then
  echo "latest time test: FAIL, $guide does not hold the tables that the script prints"
  exit 1
fi

# Change one figure of the guide's copy
echo "latest time test: a guide whose table was edited by hand"
sed '0,/^     - 11.8$/s//     - 11.9/' "$guide" > "$work/edited.rst"
if cmp -s "$guide" "$work/edited.rst" || contains "$work/edited.rst" "$work/tables.rst"; then
  echo "latest time test: FAIL, an edited table was taken for the script's output"
  exit 1
fi

# Slow clk_core to 3.2 ns against the 4 ns hclk
echo "latest time test: T_core 3.2 ns"
if python3 scripts/latest_time.py --core 3.2 > "$work/slow_core.log" 2>&1; then
  cat "$work/slow_core.log"
  echo "latest time test: FAIL, a 3.2 ns clk_core passed"
  exit 1
fi
if ! grep "^latest time: FAIL Bus reset alone" "$work/slow_core.log"; then
  cat "$work/slow_core.log"
  echo "latest time test: FAIL, the bus reset case did not fail with a 3.2 ns clk_core"
  exit 1
fi

# Lengthen the crossing bound to 2.5 ns
echo "latest time test: crossing bound 2.5 ns"
if python3 scripts/latest_time.py --crossing 2.5 > "$work/long_crossing.log" 2>&1; then
  cat "$work/long_crossing.log"
  echo "latest time test: FAIL, a 2.5 ns crossing bound passed"
  exit 1
fi
if ! grep "^latest time: FAIL COMMIT with no reset" "$work/long_crossing.log"; then
  cat "$work/long_crossing.log"
  echo "latest time test: FAIL, the bundle case did not fail with a 2.5 ns crossing bound"
  exit 1
fi

# Refuse a period that is not positive
echo "latest time test: T_core 0"
if python3 scripts/latest_time.py --core 0 > "$work/zero.log" 2>&1; then
  echo "latest time test: FAIL, a zero period was taken"
  exit 1
fi
if ! grep "must be positive" "$work/zero.log"; then
  cat "$work/zero.log"
  echo "latest time test: FAIL, a zero period was refused for another reason"
  exit 1
fi
echo "latest time test: PASS"
