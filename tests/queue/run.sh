#!/bin/bash
# Queue unit tests with the SDRAM controller and the part model behind it: run.sh [TEST...].
# run.sh planted builds copies of the unit with one fault each and fails unless its test catches every one.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/sdram_tests/queue}
library=$(yosys-config --datdir)/ecp5
mkdir -p "$build"
results=$build/results.txt
: > "$results"
start=$SECONDS

rtl=(rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/common/stream_register.sv rtl/host/counter_merge.sv rtl/queue/queue_pkg.sv
     $(ls rtl/queue/*.sv | grep -v queue_pkg) rtl/top/sdram_pads.sv)
bench=(tests/models/tb_clock.sv tests/models/tb_cells.sv tests/models/ecp5/ODDRX1F.v
       "$library/cells_sim.v" "$library/cells_ff.vh" tests/models/sdram_model.sv tests/top_eth/sdram_traces.sv
       tests/models/sdram_board.sv tests/queue/tb_queue.sv)

eighths=$(sed -n 's/.*SDRAM_CLOCK_EIGHTHS = \([0-9][0-9]*\).*/\1/p' rtl/top/clock_reset.sv)
verilator_flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs
                 -O2 -j 4 -DNO_INCLUDES -DSDRAM_CLOCK_EIGHTHS="$eighths" -I"$library" --top-module tb_queue)

if [ "${1:-}" = planted ]; then
  shift
  only=" $* "
  # name|test|message the bench must print|file|sed
  faults=("no_bypass|no_bypass|slot|rtl/queue/queue_manager.sv|s/if (stage2_valid \& ~losing \& stage2_queue == stage1_queue) stage1_entry = stage2_result;/if (1'b0) stage1_entry = stage2_result;/"
          "no_commit_stall|read_passes_commit|read of class|rtl/queue/queue_manager.sv|s/assign cancel = stage2_entry.read == stage2_entry.commit;/assign cancel = 1'b0;/"
          "no_commit_stall_early|early_completion|read of class|rtl/queue/queue_manager.sv|s/assign cancel = stage2_entry.read == stage2_entry.commit;/assign cancel = 1'b0;/"
          "credit_of_three|priority|prefetch credit|rtl/queue/queue_manager.sv|s/3'(reads_out) < 3'd2;/3'(reads_out) < 3'd3;/"
          "lowest_class_first|priority|committed for|rtl/queue/queue_manager.sv|s/if (ring_waiting\[c\]) top_ring = 3'(c);/if (ring_waiting[c] \&\& !ring_waiting[top_ring]) top_ring = 3'(c);/"
          "threshold_inclusive|admission|threshold|rtl/queue/queue_manager.sv|s/total\[14:9\] < stage2_threshold;/total[14:9] <= stage2_threshold;/"
          "prefetch_losses_uncounted|reset|lost|rtl/queue/queue_manager.sv|s/lost_frames\[c\] <= 13'(lost_used\[c\]) + 13'(prefetch_dropped\[c\]);/lost_frames[c] <= 13'(lost_used[c]);/"
          "fcs_ignored|errors|payload error|rtl/queue/gfp_delineator.sv|s/assign verdict_good = crc == FCS_RESIDUE;/assign verdict_good = 1'b1;/")
  top=tb_queue
  source tests/sdram/planted.sh
  exit
fi

if ! verilator "${verilator_flags[@]}" -Mdir "$build/obj" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL bench: not built, see $build/build.log" | tee -a "$results"
  grep -m 5 '%Error' "$build/build.log"
else
  runs=("${@:-traffic errors priority admission reset no_bypass read_passes_commit memory_reset_replay early_completion}")
  for name in ${runs[@]}; do
    timeout 900 "$build/obj/Vtb_queue" +test=$name > "$build/$name.log" 2>&1 &
  done
  # case files that must be refused
  for bad in tests/cases/queue/bad/*.case; do
    timeout 300 "$build/obj/Vtb_queue" +test=case +case="$bad" > "$build/bad_$(basename "$bad" .case).log" 2>&1 &
  done
  wait
  for bad in tests/cases/queue/bad/*.case; do
    log=$build/bad_$(basename "$bad" .case).log
    if grep -q "^FAIL tb_queue.*case $bad" "$log"; then
      echo "PASS refused $bad ($(grep -m 1 "^FAIL tb_queue.*case $bad" "$log" | cut -c 1-100))" | tee -a "$results"
    else
      echo "FAIL $bad was not refused, see $log" | tee -a "$results"
    fi
  done
  for name in ${runs[@]}; do
    log=$build/$name.log
    grep -E '^(FAIL|summary|payload|header|reset|admission|delineation|priority|replay)' "$log" | head -14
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
