#!/usr/bin/env bash
# The placed drop check must fail when the SRAMs draw ten times the grade's power
set -euo pipefail

settings=$1
build_dir=$2
work=$build_dir/place/ir_test
mkdir -p "$work/place"
ln -sfn "$(realpath "$build_dir/place/placed.odb")" "$work/place/placed.odb"

# Raise the SRAM power tenfold in a copy of the settings
echo "ir placed test: SRAMs at ten times their power"
sed 's/^set ir_macro_power_mw .*/set ir_macro_power_mw {fakeram_256x128 37.5 fakeram_256x64 18.75}/' "$settings" > "$work/settings.tcl"
if cmp -s "$settings" "$work/settings.tcl"; then
  echo "ir placed test: FAIL, the SRAM power setting was not found"
  exit 1
fi

# Expect the check to refuse the grid
if BUILD_DIR=$work RELEASE_SETTINGS=$work/settings.tcl STAGE_SCRIPT=flow/ir_placed.tcl \
  $PNR_RUN flow/release_stage.tcl > "$work/run.log" 2>&1; then
  grep "^ir placed" "$work/run.log"
  echo "ir placed test: FAIL, the check passed a grid under ten times the SRAM power"
  exit 1
fi
grep "^ir placed" "$work/run.log"
if ! grep -q "^ir placed: FAIL$" "$work/run.log"; then
  echo "ir placed test: FAIL, the check stopped for another reason"
  exit 1
fi
echo "ir placed test: PASS, the check refused the grid"
