#!/bin/sh
# The timing comparison must refuse a sign-off table that was cut short: FLOW_TSV SIGNOFF_TSV
set -u
flow=$1
signoff=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# half of the table, which ends inside a row
size=$(wc -c < "$signoff") || exit 1
head -c $((size / 2)) "$signoff" > "$work/sta.tsv"

if python3 "$(dirname "$0")/compare_timing.py" "$flow" "$work/sta.tsv" > "$work/out.txt" 2>&1; then
  echo "COMPARE TIMING BAD FAIL: a sign-off table cut short was taken"
  exit 1
fi
cat "$work/out.txt"
if ! grep -q '^compare_timing: error: .*cut short' "$work/out.txt"; then
  echo "COMPARE TIMING BAD FAIL: refused, but not for the cut"
  exit 1
fi
echo "COMPARE TIMING BAD PASS: the table cut short was refused"
