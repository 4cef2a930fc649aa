#!/bin/bash
# SDRAM controller tests: the part model's own selftest, then the controller bench in each test.
# run.sh planted builds copies of the controller with one fault each and fails unless the bench catches every one.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/sdram_tests}
library=$(yosys-config --datdir)/ecp5
mkdir -p "$build"
results=$build/results.txt
: > "$results"
start=$SECONDS

rtl=(rtl/queue/sdram_controller.sv)
bench=(tests/models/tb_clock.sv tests/models/tb_cells.sv tests/models/ecp5/ODDRX1F.v
       "$library/cells_sim.v" "$library/cells_ff.vh" rtl/top/sdram_pads.sv
       tests/models/sdram_model.sv tests/top_eth/sdram_traces.sv tests/models/sdram_board.sv tests/sdram/tb_sdram.sv)
eighths=$(sed -n 's/.*SDRAM_CLOCK_EIGHTHS = \([0-9][0-9]*\).*/\1/p' rtl/top/clock_reset.sv)
verilator_flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs
                 -O2 -j 8 -DNO_INCLUDES -DSDRAM_CLOCK_EIGHTHS="$eighths" -I"$library" --top-module tb_sdram)

if [ "${1:-}" = planted ]; then
  shift
  only=" $* "
  # name|test|message the bench must print|file|sed
  faults=("read_one_early|frames|written|rtl/queue/sdram_controller.sv|s/\(READ_DELAY = [0-9]*\)/\1 - 1/"
          "rows_swapped|frames|not at bank|rtl/queue/sdram_controller.sv|s/nxt_row <= {command_class, command_slot\[10:2\]}/nxt_row <= {command_slot[10:2], command_class}/"
          "refresh_too_slow|efficiency|sdram refresh|rtl/queue/sdram_controller.sv|s/\(REFRESH_INTERVAL = [0-9_]*\)/\1 + 250/"
          "short_power_up|reset|sdram power_up|rtl/queue/sdram_controller.sv|s/\(POWER_UP_CYCLES = [0-9_]*\)/\1 \/ 4/"
          "done_names_issue|frames|completion of|rtl/queue/sdram_controller.sv|s/done_slot <= issue_slot;/done_slot <= issue_slot ^ 11'd1;/")
  top=tb_sdram
  source tests/sdram/planted.sh
  exit
fi

if tests/sdram/selftest.sh > "$build/selftest.log" 2>&1; then
  echo "PASS selftest ($(grep -c '^PASS' "$build/selftest.log") runs)" | tee -a "$results"
else
  grep '^FAIL' "$build/selftest.log"
  echo "FAIL selftest: see $build/selftest.log" | tee -a "$results"
fi

if ! verilator "${verilator_flags[@]}" -Mdir "$build/bench" "${rtl[@]}" "${bench[@]}" > "$build/bench.log" 2>&1; then
  echo "FAIL bench: not built, see $build/bench.log" | tee -a "$results"
  grep -m 5 '%Error' "$build/bench.log"
else
  # name plusargs
  runs=("frames +test=frames"
        "frames_throttled +test=frames +feed_percent=30 +drain_percent=40 +done_percent=60 +verilator+seed+7"
        "order +test=order"
        "efficiency +test=efficiency"
        "reset +test=reset +verilator+seed+3"
        "phase_off +test=frames +sdram_phase_ns=2.0")
  for run in "${runs[@]}"; do
    set -- $run
    name=$1
    shift
    timeout 600 "$build/bench/Vtb_sdram" "$@" > "$build/$name.log" 2>&1 &
  done
  wait
  for run in "${runs[@]}"; do
    set -- $run
    log=$build/$1.log
    # An SDRAM clock 2 ns after mem_clk makes the read capture miss every word while the part
    # model sees no fault, so this run must fail on read data alone.
    if [ "$1" = phase_off ]; then
      if grep -q '^FAIL tb_sdram frames: [0-9]* bench errors, 0 model failures' "$log" &&
         grep -q '^FAIL tb_sdram at .* read [0-9a-fxz]*, written' "$log"; then
        echo "PASS phase_off fails as it must ($(grep -m 1 '^FAIL tb_sdram at' "$log" | cut -c 15-110))" | tee -a "$results"
      else
        echo "FAIL phase_off: the early SDRAM clock was not caught, see $log" | tee -a "$results"
      fi
      continue
    fi
    grep -E '^(FAIL|efficiency|summary|first)' "$log" | head -12
    if tail -n 5 "$log" | grep -q '^PASS tb_sdram'; then
      echo "PASS $1" | tee -a "$results"
    else
      echo "FAIL $1: see $log" | tee -a "$results"
    fi
  done
fi

failed=$(grep -c '^FAIL' "$results")
echo "$(grep -c '^PASS' "$results") passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
