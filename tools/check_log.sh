#!/usr/bin/env bash
# Constraint checks on tool logs
set -euo pipefail

# Collect constraints that name nothing, commands that failed, and gaps found by check_setup
status=0
for log in "$@"; do
  echo "check log: $log"
  if [ ! -f "$log" ]; then
    echo "check log: missing $log"
    status=1
    continue
  fi
  found=$(grep -E 'Warning: \[SDC-002\]|\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log" || true)
  # Take the asynchronous inputs off the list of inputs without a delay, since they are bounded instead
  gaps=$(awk -v allowed=" ${ASYNC_INPUTS:-} " '
    /^Warning: There (is|are) [0-9]+/ { listing = ($0 ~ /input ports? missing set_input_delay/) ? 1 : 2; if (listing == 2) print; next }
    listing == 1 && /^  / { name = $1; if (index(allowed, " " name " ") == 0) print "input without delay: " name; next }
    listing == 2 && /^  / { print; next }
    { listing = 0 }' "$log")
  found=$(printf "%s\n%s" "$found" "$gaps" | sed '/^$/d')
  if [ -n "$found" ]; then
    echo "$found"
    status=1
  fi
done

# Report the verdict
if [ $status -ne 0 ]; then
  echo "check log: FAIL"
else
  echo "check log: clean"
fi
exit $status
