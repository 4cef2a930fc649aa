#!/bin/sh
# usage: check_bar.sh REPORT EXPECTED BAR-PREFIX
# Passes when the report's bar line that starts with BAR-PREFIX ends in EXPECTED (pass or FAIL).
report=$1
expected=$2
prefix=$3

if [ ! -s "$report" ]; then
  echo "FAIL  $report: no report"
  exit 1
fi
line=$(grep -F "bar  $prefix" "$report" | head -n 1)
if [ -z "$line" ]; then
  echo "FAIL  $report: no bar line for '$prefix'"
  exit 1
fi
case "$line" in
  *": $expected") echo "pass  $(basename "$report" .txt): $line"; exit 0 ;;
  *) echo "FAIL  $(basename "$report" .txt): expected $expected: $line"; exit 1 ;;
esac
