#!/usr/bin/env bash
# Slew ECO whose segment is longer than every scan_in net: it must stop and write no database
set -euo pipefail

start=$1
work_dir=$2
rm -rf "$work_dir"
mkdir -p "$work_dir"

# The settings of the stage with a segment of 1,000 um
sed 's/^set slew_eco_segment .*/set slew_eco_segment 1000.0/' flow/eco_slew_settings.tcl > "$work_dir/settings.tcl"
if ! grep -q "^set slew_eco_segment 1000.0" "$work_dir/settings.tcl"; then
  echo "long segment: FAIL, no segment setting to change"
  exit 1
fi

echo "long segment: running the ECO stage"
if SLEW_ECO_SETTINGS="$work_dir/settings.tcl" SLEW_ECO_DIR="$work_dir" SLEW_ECO_START="$start" \
  $PNR_RUN flow/eco_slew.tcl > "$work_dir/eco.log" 2>&1; then
  echo "long segment: FAIL, the stage went through"
  exit 1
fi
grep "^eco slew:\|FAIL" "$work_dir/eco.log" | tail -3
if ! grep -q "eco slew: FAIL, no scan_in net is longer than 1000.0 um" "$work_dir/eco.log"; then
  echo "long segment: FAIL, the stage stopped for another reason"
  exit 1
fi
if [ -e "$work_dir/drava_trg.odb" ]; then
  echo "long segment: FAIL, the stage wrote a database"
  exit 1
fi
echo "long segment: PASS, the stage refused to change nothing"
