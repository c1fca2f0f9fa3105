#!/usr/bin/env bash
# Testbench run from a random start state
set -uo pipefail

cache_dir=$1
seed=$2
dut_module=$3
top=$4
log=$5
shift 5

# Draw every register and memory bit of the design from the seed, and leave the bench four-state
mkdir -p "$cache_dir"
poppy sim -nospecify --threads 1 --build-threads 4 --cache "$cache_dir" --timescale 1ns/1ps \
  --two-state=random:"$seed" --two-state-module "$dut_module" --top "$top" "$@" > "$log" 2>&1
status=$?

# Restate assertion failures and other errors in neutral lines
awk '
  /^ERROR: .*concurrent assertion failed/ { pending = 1; next }
  pending && /Time: [0-9]+/ {
    match($0, /Time: [0-9]+/); time = substr($0, RSTART + 6, RLENGTH - 6)
    match($0, /Scope: [^ ]+/); scope = substr($0, RSTART + 7, RLENGTH - 7)
    print "sim: assertion " time " " scope; pending = 0; next
  }
  pending { print "sim: assertion unknown unknown"; pending = 0 }
  /^ERROR: / || /^%Error/ || /^poppy: error/ { print "sim: error " $0 }
  END { if (pending) print "sim: assertion unknown unknown" }' "$log" >> "$log.sim"
echo "sim: exit $status" >> "$log.sim"
cat "$log.sim" >> "$log"
rm -f "$log.sim"
exit 0
