#!/bin/bash
# Runs the scripted driver once per fault of tests/cases/sdram/faults.txt and fails unless the
# named check of the part model fires on its own fault and every check stays quiet without one.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/sdram_tests}/selftest
library=$(yosys-config --datdir)/ecp5
mkdir -p "$build"
eighths=$(sed -n 's/.*SDRAM_CLOCK_EIGHTHS = \([0-9][0-9]*\).*/\1/p' rtl/top/clock_reset.sv)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs \
     -O2 -j 8 -DNO_INCLUDES -DSDRAM_CLOCK_EIGHTHS="$eighths" -I"$library" --top-module tb_sdram_faults -Mdir "$build/obj" \
     tests/models/tb_clock.sv tests/models/tb_cells.sv tests/models/ecp5/ODDRX1F.v \
     "$library/cells_sim.v" "$library/cells_ff.vh" rtl/top/sdram_pads.sv \
     tests/models/sdram_model.sv tests/top_eth/sdram_traces.sv tests/models/sdram_board.sv tests/sdram/tb_sdram_faults.sv \
     > "$build/build.log" 2>&1; then
  echo "FAIL selftest: not built, see $build/build.log"
  grep -m 5 '%Error' "$build/build.log"
  exit 1
fi

# fault check plusargs what
grep -v '^#' tests/cases/sdram/faults.txt | grep -v '^ *$' > "$build/faults"
while read -r fault check plusargs what; do
  args=()
  [ "$plusargs" != "-" ] && args+=("$plusargs")
  timeout 120 "$build/obj/Vtb_sdram_faults" +fault="$fault" "${args[@]}" > "$build/$fault.log" 2>&1 &
done < "$build/faults"
wait

failed=0
while read -r fault check plusargs what; do
  log=$build/$fault.log
  fired=$(awk '$1 == "check" && $3 > 0 { printf "%s%s(%s)", sep, $2, $3; sep = " " }' "$log")
  if ! grep -q '^check read_data' "$log"; then
    echo "FAIL $fault: the run did not finish, see $log"
    failed=1
  elif [ "$fault" = none ]; then
    if [ -n "$fired" ] || ! grep -q '^PASS tb_sdram_faults' "$log"; then
      echo "FAIL none: checks fired on the good driver: $fired"
      failed=1
    else
      echo "PASS none: every check quiet, $(grep -m 1 '^compared' "$log")"
    fi
  elif awk -v c="$check" '$1 == "check" && $2 == c && $3 > 0 { found = 1 } END { exit !found }' "$log"; then
    echo "PASS $fault: $check fired (all fired: $fired)"
  else
    echo "FAIL $fault: $check did not fire (fired: ${fired:-none}), see $log"
    failed=1
  fi
done < "$build/faults"

[ "$failed" -eq 0 ] && echo "selftest: PASS" || echo "selftest: FAIL"
exit $failed
