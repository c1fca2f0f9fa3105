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
  found=$(grep -E 'Warning: \[SDC-002\]|\[WARNING STA-[0-9]+\] .*(not found|does nothing)|^Warning: There (is|are) [0-9]+' "$log" || true)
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
