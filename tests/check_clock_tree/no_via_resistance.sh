#!/usr/bin/env bash
# Clock tree check with wire values that give the vias no resistance
set -euo pipefail

clock_db=$1
work_dir=$(dirname "$clock_db")/check_clock_tree_test
platform_dir=$work_dir/platform
mkdir -p "$platform_dir"

# Copy the platform's wire values with every via at zero, and link its extraction rules
echo "no via resistance: writing $platform_dir/setRC.tcl"
sed -E 's/^(set_layer_rc -via \S+ -resistance) \S+/\1 0/' "$PLATFORM_DIR/setRC.tcl" > "$platform_dir/setRC.tcl"
if ! grep -q "^set_layer_rc -via .* -resistance 0$" "$platform_dir/setRC.tcl"; then
  echo "no via resistance: FAIL, no via line in $PLATFORM_DIR/setRC.tcl to change"
  exit 1
fi
ln -sf "$PLATFORM_DIR/rcx_patterns.rules" "$platform_dir/rcx_patterns.rules"

# Expect the check to refuse the extraction
echo "no via resistance: running the check"
if CLOCK_DB=$clock_db PLATFORM_DIR=$platform_dir $PNR_RUN scripts/check_clock_tree.tcl \
    > "$work_dir/no_via_resistance.log" 2>&1; then
  grep "^check clock tree" "$work_dir/no_via_resistance.log"
  echo "no via resistance: FAIL, the check passed an extraction with shorted vias"
  exit 1
fi
grep "^check clock tree" "$work_dir/no_via_resistance.log"
if ! grep -q "^check clock tree: FAIL via layer V1 has no resistance" "$work_dir/no_via_resistance.log"; then
  echo "no via resistance: FAIL, the check did not name the via layer V1"
  exit 1
fi
echo "no via resistance: PASS, the check refused vias without resistance"
