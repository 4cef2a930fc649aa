#!/bin/bash
# Queue unit tests with the SDRAM controller and the part model behind it.
set -u
cd "$(dirname "$0")/../.."

build=build/sdram_tests/queue
library=$(yosys-config --datdir)/ecp5
mkdir -p "$build"
results=$build/results.txt
: > "$results"
start=$SECONDS

rtl=(rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/host/counter_merge.sv rtl/queue/queue_pkg.sv
     $(ls rtl/queue/*.sv | grep -v queue_pkg) rtl/top/sdram_pads.sv)
bench=(tests/models/tb_clock.sv tests/models/tb_cells.sv tests/models/ecp5/ODDRX1F.v
       "$library/cells_sim.v" "$library/cells_ff.vh" tests/models/sdram_model.sv tests/sdram/sdram_board.sv
       tests/queue/tb_queue.sv)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs \
     -O2 -j 8 -DNO_INCLUDES -I"$library" --top-module tb_queue -Mdir "$build/obj" "${rtl[@]}" "${bench[@]}" \
     > "$build/build.log" 2>&1; then
  echo "FAIL bench: not built, see $build/build.log" | tee -a "$results"
  grep -m 5 '%Error' "$build/build.log"
else
  runs=("${@:-traffic errors}")
  for name in ${runs[@]}; do
    timeout 900 "$build/obj/Vtb_queue" +test=$name > "$build/$name.log" 2>&1 &
  done
  wait
  for name in ${runs[@]}; do
    log=$build/$name.log
    grep -E '^(FAIL|summary|payload|header|rings|admission|lost|priority|replay)' "$log" | head -14
    if tail -n 5 "$log" | grep -q '^PASS tb_queue'; then
      echo "PASS $name" | tee -a "$results"
    else
      echo "FAIL $name: see $log" | tee -a "$results"
    fi
  done
fi

failed=$(grep -c '^FAIL' "$results")
echo "$(grep -c '^PASS' "$results") passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
