#!/usr/bin/env bash
# Chain link table on a missing mode and on links outside the chain list
set -euo pipefail

tables=$1
chains=$2
shift 2
records=("$@")
# After an ECO that links spares, the tree's own chain list reads the tree tables
tree_args=()
if [ -n "${TREE_CHAINS:-}" ] && [ "$TREE_CHAINS" != "$chains" ]; then
  tree_args=(--tree-chains "$TREE_CHAINS")
fi
work_dir=$tables/tests
mkdir -p "$work_dir"
failed=0

# Expect a command to fail with a given message
expect_failure() {
  local case_name=$1 message=$2 log=$work_dir/$1.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "bad tables: FAIL, $case_name passed"
    failed=1
  elif ! grep -q "$message" "$log"; then
    echo "bad tables: FAIL, $case_name failed without '$message'"
    tail -3 "$log"
    failed=1
  else
    echo "bad tables: $case_name refused: $(grep -m1 "$message" "$log")"
  fi
}

# Check the tables of the last run
for table in "$tables"/links_*.tsv "$tables"/endpoints_*.tsv; do
  if [ ! -f "$table" ]; then
    echo "bad tables: FAIL, no tables in $tables (run the chain link reports first)"
    exit 1
  fi
done

# Drop the sign-off table of shift mode
echo "bad tables: tables without sign-off shift"
mkdir -p "$work_dir/no_shift"
cp "$tables"/links_*.tsv "$tables"/endpoints_*.tsv "$work_dir/no_shift/"
rm "$work_dir/no_shift/links_final_spef_shift.tsv"
expect_failure no_shift "FAIL no table .*links_final_spef_shift.tsv for mode shift" \
  python3 scripts/chain_links.py --tables "$work_dir/no_shift" --chains "$chains" "${tree_args[@]}" --records "${records[@]}"

# Move the first link of the func sign-off table onto a chain that the list lacks
echo "bad tables: a link on an unlisted chain"
mkdir -p "$work_dir/unlisted"
cp "$tables"/links_*.tsv "$tables"/endpoints_*.tsv "$work_dir/unlisted/"
awk -F'\t' 'BEGIN {OFS = "\t"} NR == 3 {$1 = 99} {print}' "$tables/links_final_spef_func.tsv" \
  > "$work_dir/unlisted/links_final_spef_func.tsv"
expect_failure unlisted_chain "FAIL .* on chain 99, which is not listed" \
  python3 scripts/chain_links.py --tables "$work_dir/unlisted" --chains "$chains" "${tree_args[@]}" --records "${records[@]}"

# List a last flop that no chain ends on
echo "bad tables: a chain list whose last flop is another"
awk '$2 == 0 {$6 = "u_missing_flop"} {print}' "$chains" > "$work_dir/scan_chains.txt"
expect_failure wrong_last "FAIL .* ends chain 0 on .*, not on the listed u_missing_flop" \
  python3 scripts/chain_links.py --tables "$tables" --chains "$work_dir/scan_chains.txt" "${tree_args[@]}" --records "${records[@]}"

# Take the first flop of chain 0 out of the tree's tables and chain list, as if linked after the tree at the
# chain's head, which adds one link where a linked flop must add two
echo "bad tables: a flop linked after the tree with one link"
mkdir -p "$work_dir/head_linked"
cp "$tables"/links_*.tsv "$tables"/endpoints_*.tsv "$work_dir/head_linked/"
for mode in func shift; do
  awk -F'\t' 'NR <= 2 || !($1 == 0 && !dropped++) {print}' "$tables/links_tree_estimate_$mode.tsv" \
    > "$work_dir/head_linked/links_tree_estimate_$mode.tsv"
done
second=$(awk -F'\t' 'NR > 2 && $1 == 0 {print $3; exit}' "$tables/links_tree_estimate_shift.tsv")
awk -v second="$second" '$2 == 0 {$4 = $4 - 1; $5 = second} {print}' "${TREE_CHAINS:-$chains}" > "$work_dir/tree_chains.txt"
expect_failure head_linked "FAIL [0-9]* links added and [0-9]* dropped after the tree do not link [0-9]* flops" \
  python3 scripts/chain_links.py --tables "$work_dir/head_linked" --chains "$chains" \
    --tree-chains "$work_dir/tree_chains.txt" --records "${records[@]}"

# Run the report on a chain list that does not exist
if [ -n "${PNR_RUN:-}" ]; then
  echo "bad tables: report without a chain list"
  expect_failure no_chains "FAIL no chains" \
    env REPORT_MODE=shift REPORT_CORNER=FF REPORT_DB="${REPORT_DB:-missing.odb}" REPORT_WIRES=estimate \
      SCAN_CHAINS="$work_dir/missing_chains.txt" LINK_TABLE="$work_dir/links.tsv" ENDPOINT_TABLE="$work_dir/endpoints.tsv" \
      $PNR_RUN scripts/report_chain_links.tcl
fi

if [ "$failed" -ne 0 ]; then
  echo "bad tables: FAIL"
  exit 1
fi
echo "bad tables: PASS, every bad input was refused"
