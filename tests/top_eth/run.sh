#!/bin/bash
# Top-level Ethernet bench in Verilator: run.sh [CASE...], each case in its own build, side by side.
set -u
cd "$(dirname "$0")/../.."

build=${TOP_ETH_BUILD:-build/eth_tests/top}
mkdir -p "$build"
results=$build/results.txt
: > "$results"

library=$(yosys-config --datdir)/ecp5
files="tests/models/tb_pkg.sv tests/models/tb_clock.sv tests/models/tb_line.sv tests/models/tb_link_tx.sv
       tests/models/tb_link_rx.sv tests/models/tb_modem.sv tests/models/tb_recovery_watch.sv
       tests/models/tb_spi_host.sv tests/models/tb_cells.sv tests/models/eth_traffic.sv
       tests/models/rgmii_phy.sv tests/models/sdram_model.sv tests/top_eth/sdram_traces.sv $(ls tests/models/ecp5/*.v)
       $library/cells_sim.v $library/cells_ff.vh $(cat flow/design_files.txt) tests/top/tb_top_eth.sv"

run_case() {
  local name=$1 limit=$2
  local dir=$build/$name
  mkdir -p "$dir"
  local start=$SECONDS
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs \
       --x-initial unique -j 8 -O2 -Itests/top -DNO_INCLUDES -I"$library" \
       -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
       --top-module tb_top_eth -Mdir "$dir/obj" $files > "$dir/build.log" 2>&1; then
    echo "FAIL top_eth $name: not built, see $dir/build.log" | tee -a "$results"
    grep -m 5 '%Error' "$dir/build.log"
    return
  fi
  local built=$SECONDS
  timeout "$limit" stdbuf -oL "$dir/obj/Vtb_top_eth" +case=tests/cases/top_eth/$name.txt ${TOP_ETH_ARGS:-} > "$dir/run.log" 2>&1
  local status=$?
  grep -E '^(FAIL|A-to-B|B-to-A|window|SDRAM|egress)|simulated|builds profile' "$dir/run.log" | head -120
  if [ $status -eq 124 ]; then
    echo "FAIL top_eth $name: timed out after ${limit}s" | tee -a "$results"
  elif [ $status -ne 0 ] || ! tail -n 20 "$dir/run.log" | grep -q "^PASS tb_top_eth"; then
    if listed_miss "top_eth/$name" && only_listed_failures "$dir/run.log"; then
      echo "MISS top_eth $name: fails as listed in tests/known_misses.txt, see $dir/run.log" | tee -a "$results"
    else
      echo "FAIL top_eth $name: see $dir/run.log" | tee -a "$results"
    fi
  elif listed_miss "top_eth/$name"; then
    echo "FAIL top_eth $name: passes but is listed as a miss in tests/known_misses.txt" | tee -a "$results"
  else
    echo "PASS top_eth $name (build $((built - start)) s, run $((SECONDS - built)) s)" | tee -a "$results"
  fi
}

# A listed case is a miss only while its verdict fails on the refusal count order alone and
# reached its end; any other failure line fails the run.
listed_miss() {
  grep -q "^$1 " tests/known_misses.txt
}

only_listed_failures() {
  grep -q '^simulated ' "$1" &&
    ! grep '^FAIL' "$1" | grep -v '^FAIL tb_top_eth$' | grep -qv 'refused [0-9]* times, class [0-9] [0-9]* times$'
}

cases=${*:-short}
for name in $cases; do
  limit=1800
  [ "$name" = long ] && limit=14400
  [ "$name" = overload ] && limit=3600
  [ "$name" = prefetch ] && limit=3600
  [ -n "${TOP_ETH_LIMIT:-}" ] && limit=$TOP_ETH_LIMIT
  run_case "$name" "$limit" &
done
wait

failed=$(grep -c '^FAIL' "$results")
missed=$(grep -c '^MISS' "$results")
echo "$(grep -c '^PASS' "$results") passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
