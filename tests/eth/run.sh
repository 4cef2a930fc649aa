#!/bin/bash
# MAC unit testbench in Verilator: run.sh [TEST...], each test in its own run.
set -u
cd "$(dirname "$0")/../.."

build=build/eth_tests
mkdir -p "$build"
results=$build/results-mac.txt
: > "$results"

files=$(cat tests/eth/mac_files.txt)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j 8 \
     --top-module tb_mac -Mdir "$build/mac" $files > "$build/mac-build.log" 2>&1; then
  echo "FAIL tb_mac: not built, see $build/mac-build.log" | tee -a "$results"
  grep -m 10 '%Error' "$build/mac-build.log"
  exit 1
fi

tests=${*:-receive mdio class_drop transmit rx_reset tx_reset core_reset core_reset_counts line_rate}
for test in $tests; do
  log=$build/mac-$test.log
  start=$SECONDS
  timeout 600 "$build/mac/Vtb_mac" +test=$test > "$log" 2>&1
  grep -E '^(FAIL|class drop|[a-z_ ]+: [0-9]+ frames)' "$log" | head -20
  if tail -n 5 "$log" | grep -q '^PASS tb_mac'; then
    echo "PASS mac $test ($((SECONDS - start)) s)" | tee -a "$results"
  else
    echo "FAIL mac $test: see $log" | tee -a "$results"
  fi
done

failed=$(grep -c '^FAIL' "$results")
echo "$(grep -c '^PASS' "$results") passed, $failed failed"
[ "$failed" -eq 0 ]
