#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/queue_review}
source_root=.
if [ "${1:-}" = --commit ]; then
  source_root=$build/rtl_$2
  rm -rf "$source_root"
  mkdir -p "$source_root"
  if ! git archive "$2" rtl | tar -x -C "$source_root"; then
    echo "FAIL no RTL at $2"
    exit 1
  fi
  build=$build/at_$2
  shift 2
fi
mkdir -p "$build"
results=$build/results.txt
: > "$results"
start=$SECONDS

library=$(yosys-config --datdir)/ecp5
rtl=(common/sync_bits.sv common/async_fifo.sv common/stream_register.sv host/counter_merge.sv queue/queue_pkg.sv queue/prefetch_fifo.sv
     queue/gfp_encapsulator.sv queue/gfp_delineator.sv queue/queue_counters.sv queue/queue_manager.sv
     queue/queue_unit.sv queue/sdram_controller.sv top/sdram_pads.sv top/reset_sync.sv)
bench=(tests/models/tb_clock.sv tests/models/tb_cells.sv tests/models/ecp5/ODDRX1F.v
       "$library/cells_sim.v" "$library/cells_ff.vh" tests/models/sdram_model.sv tests/top_eth/sdram_traces.sv
       tests/models/sdram_board.sv tests/queue_review/tb_queue_review.sv)

# build_bench RTL_ROOT DIR
build_bench() {
  local eighths
  eighths=$(sed -n 's/.*SDRAM_CLOCK_EIGHTHS = \([0-9][0-9]*\).*/\1/p' "$1/rtl/top/clock_reset.sv")
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs -O2 -j 8 \
    -DNO_INCLUDES -DSDRAM_CLOCK_EIGHTHS="$eighths" -I"$library" --top-module tb_queue_review -Mdir "$2/obj" "${rtl[@]/#/$1/rtl/}" "${bench[@]}" \
    > "$2/build.log" 2>&1 && return 0
  echo "FAIL bench not built, see $2/build.log" | tee -a "$results"
  grep -m 5 '%Error' "$2/build.log"
  return 1
}

build_bench "$source_root" "$build" || exit 1

# Bad inputs each check must catch: name|run|message|file|sed (no file: the plusargs alone)
if [ "${1:-}" = planted ]; then
  faults=("class7_refused|+test=throughput +class7_threshold=0|refused at admission||"
          "class7_bound|+test=throughput +class7_bound=20|bound 20||"
          "eth_valid_gap|+test=ready|eth_valid low|queue/gfp_encapsulator.sv|s/assign eth_valid = out_count != 2'd0;/assign eth_valid = out_count == 2'd2;/")
  for fault in "${faults[@]}"; do
    IFS='|' read -r name run message file edit <<< "$fault"
    binary=$build/obj/Vtb_queue_review
    if [ -n "$file" ]; then
      copy=$build/planted_$name
      rm -rf "$copy"
      mkdir -p "$copy"
      cp -r "$source_root/rtl" "$copy/rtl"
      sed -i "$edit" "$copy/rtl/$file"
      if cmp -s "$source_root/rtl/$file" "$copy/rtl/$file"; then
        echo "FAIL planted $name: the edit matched nothing" | tee -a "$results"
        continue
      fi
      build_bench "$copy" "$copy" || continue
      binary=$copy/obj/Vtb_queue_review
    fi
    timeout 600 "$binary" $run > "$build/planted_$name.log" 2>&1
    if grep -q "^FAIL tb_queue_review" "$build/planted_$name.log" && grep -q "^FAIL.*$message" "$build/planted_$name.log"; then
      echo "PASS planted $name caught: $(grep -m 1 "^FAIL.*$message" "$build/planted_$name.log" | cut -c 1-120)" | tee -a "$results"
    else
      echo "FAIL planted $name not caught, see $build/planted_$name.log" | tee -a "$results"
    fi
  done
  echo "$(grep -c '^PASS' "$results") caught, $(grep -c '^FAIL' "$results") missed in $((SECONDS - start)) s"
  ! grep -q '^FAIL' "$results"
  exit
fi

# name and plusargs
runs=("reset_read +test=core_reset +burst=read"
      "reset_read_core_alone +test=core_reset +burst=read +core_alone"
      "reset_write +test=core_reset +burst=write"
      "reset_write_core_alone +test=core_reset +burst=write +core_alone"
      "header_error +test=header_error"
      "throughput +test=throughput"
      "throughput_class_drop +test=throughput +class_drop"
      "ready +test=ready")
chosen=" $* "
for run in "${runs[@]}"; do
  set -- $run
  name=$1
  shift
  [ "$chosen" = "  " ] || [[ "$chosen" == *" $name "* ]] || continue
  timeout 600 "$build/obj/Vtb_queue_review" "$@" > "$build/$name.log" 2>&1 &
done
wait

for run in "${runs[@]}"; do
  set -- $run
  name=$1
  [ "$chosen" = "  " ] || [[ "$chosen" == *" $name "* ]] || continue
  log=$build/$name.log
  grep -E '^(FAIL|core reset|delineation|throughput|rx_ready|check .* failed)' "$log" | head -16 | sed "s/^/$name: /"
  listed=no
  grep -q "^queue_review/$name " tests/known_misses.txt && listed=yes
  if tail -n 5 "$log" | grep -q '^PASS tb_queue_review'; then
    if [ $listed = yes ]; then
      echo "FAIL $name: passes but is listed as a miss in tests/known_misses.txt" | tee -a "$results"
    else
      echo "PASS $name" | tee -a "$results"
    fi
  elif [ $listed = yes ] && grep -q '^FAIL tb_queue_review' "$log"; then
    echo "MISS $name: fails as listed in tests/known_misses.txt, see $log" | tee -a "$results"
  else
    echo "FAIL $name: see $log" | tee -a "$results"
  fi
done

failed=$(grep -c '^FAIL' "$results")
passed=$(grep -c '^PASS' "$results")
missed=$(grep -c '^MISS' "$results")
echo "$passed passed, $failed failed, $missed listed misses in $((SECONDS - start)) s"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
