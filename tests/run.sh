#!/bin/bash
# Builds and runs one suite of testbenches with Verilator: run.sh SUITE [NAME...]
set -u
cd "$(dirname "$0")/.."

suite=$1
shift
only=" $* "
build=build/tests_units
case $suite in
  top|top-long|top-core) build=build/tests_top ;;
esac
mkdir -p "$build"
results=$build/results-$suite.txt
: > "$results"

# The C++ is built at -O2, which runs the top-level benches about a third faster than the default.
verilator_flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
                 --timescale 1ns/1fs --x-initial unique -j 8 -O2 -Itests/top
                 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2")

models="tests/models/tb_pkg.sv tests/models/tb_clock.sv tests/models/tb_line.sv
        tests/models/tb_link_tx.sv tests/models/tb_link_rx.sv"
modem="$models tests/models/tb_modem.sv"
common="rtl/common/downpour_pkg.sv rtl/common/sync_bits.sv rtl/common/toggle_sync.sv rtl/common/async_fifo.sv rtl/common/stream_register.sv"
ecp5=$(ls tests/models/ecp5/*.v)
clocking="rtl/top/reset_sync.sv rtl/top/clock_monitor.sv rtl/top/edge_clock_start.sv rtl/top/clock_reset.sv"
phy="rtl/top/mdm_tx_phy.sv rtl/top/mdm_rx_phy.sv"
link_rtl="rtl/common/enc8b10b.sv rtl/common/dec8b10b.sv rtl/link/link_control.sv rtl/link/mdm_link_tx.sv
          rtl/link/link_lane_rx.sv rtl/link/mdm_link_rx.sv"
circuit_rtl="rtl/circuit/line_ingress.sv rtl/circuit/circuit_ram.sv rtl/circuit/profile_table.sv
             rtl/circuit/run_walker.sv rtl/circuit/mapper.sv rtl/circuit/demapper.sv"
recovery_rtl="rtl/recovery/recovery_pkg.sv $(ls rtl/recovery/*.sv | grep -v recovery_pkg)"
top_models="tests/models/tb_recovery_watch.sv"
core_bench="tests/top/tb_handshake.sv tests/top/tb_core_image.sv tests/top/tb_core.sv"

# A run is picked by its name or, for the top-level benches, by its case alone (far_reset picks
# top_far_reset and core_far_reset).
picked() {
  local case_name=${1#top_}
  case_name=${case_name#core_}
  [ "$only" = "  " ] || [[ "$only" == *" $1 "* ]] || [[ "$only" == *" $case_name "* ]]
}

# sim NAME TOP TIMEOUT_S [+PLUSARG...] -- FILES...
sim() {
  local name=$1 top=$2 limit=$3
  shift 3
  local args=()
  while [ "$1" != "--" ]; do args+=("$1"); shift; done
  shift
  picked "$name" || return
  local dir=$build/$name
  local files=()
  local missing=""
  for file in "$@"; do
    if [ -f "$file" ]; then files+=("$file"); else missing="$missing $file"; fi
  done
  mkdir -p "$dir"
  if [ -n "$missing" ]; then
    echo "FAIL $name: not built, missing$missing" | tee -a "$results"
    return
  fi
  local start=$SECONDS
  if ! verilator "${verilator_flags[@]}" --top-module "$top" -Mdir "$dir/obj" "${files[@]}" \
       > "$dir/build.log" 2>&1; then
    echo "FAIL $name: not built, see $dir/build.log" | tee -a "$results"
    grep -m 5 '%Error' "$dir/build.log"
    return
  fi
  local built=$SECONDS
  timeout "$limit" "$dir/obj/V$top" "${args[@]}" > "$dir/run.log" 2>&1
  local status=$?
  grep -E '^(FAIL|seen:|PASS)|summary' "$dir/run.log" | head -40
  if [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after ${limit}s" | tee -a "$results"
  elif [ $status -ne 0 ] || ! tail -n 20 "$dir/run.log" | grep -q "^PASS $top"; then
    if listed_miss "$name"; then
      echo "MISS $name: fails as listed in tests/known_misses.txt, see $dir/run.log" | tee -a "$results"
    else
      echo "FAIL $name: see $dir/run.log" | tee -a "$results"
    fi
  elif listed_miss "$name"; then
    echo "FAIL $name: passes but is listed as a miss in tests/known_misses.txt" | tee -a "$results"
  else
    echo "PASS $name (build $((built - start)) s, run $((SECONDS - built)) s)" | tee -a "$results"
  fi
}

# A test that fails for a known fault of the design stays in and is reported as a miss, not a pass.
# Only a run that ends with its own verdict can be a miss; a build failure or a time-out is a failure.
listed_miss() {
  grep -q "^$1 " tests/known_misses.txt
}

# mutant NAME TOP TIMEOUT FILE SED -- FILES...: a copy of FILE with one planted fault must make
# the testbench fail. A sed that no longer changes the file fails too.
mutant() {
  local name=$1 top=$2 limit=$3 target=$4 expression=$5
  shift 5
  picked "$name" || return
  local dir=$build/$name
  mkdir -p "$dir"
  local copy=$dir/$(basename "$target")
  sed "$expression" "$target" > "$copy"
  if cmp -s "$target" "$copy"; then
    echo "FAIL $name: the planted fault no longer applies to $target" | tee -a "$results"
    return
  fi
  shift
  local files=()
  for file in "$@"; do
    if [ "$file" = "$target" ]; then files+=("$copy"); else files+=("$file"); fi
  done
  if ! verilator "${verilator_flags[@]}" --top-module "$top" -Mdir "$dir/obj" "${files[@]}" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: not built, see $dir/build.log" | tee -a "$results"
    return
  fi
  timeout "$limit" "$dir/obj/V$top" > "$dir/run.log" 2>&1
  if grep -q "^FAIL" "$dir/run.log"; then
    echo "PASS $name: caught ($(grep -m 1 '^FAIL' "$dir/run.log" | cut -c 1-100))" | tee -a "$results"
  else
    echo "FAIL $name: the planted fault was not caught, see $dir/run.log" | tee -a "$results"
  fi
}

# planted NAME TOP TIMEOUT PATTERN [+PLUSARG...] -- FILES...: a run with a planted fault in its
# input must fail with a FAIL line that matches PATTERN.
planted() {
  local name=$1 top=$2 limit=$3 pattern=$4
  shift 4
  local args=()
  while [ "$1" != "--" ]; do args+=("$1"); shift; done
  shift
  picked "$name" || return
  local dir=$build/$name
  mkdir -p "$dir"
  if ! verilator "${verilator_flags[@]}" --top-module "$top" -Mdir "$dir/obj" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: not built, see $dir/build.log" | tee -a "$results"
    return
  fi
  timeout "$limit" "$dir/obj/V$top" "${args[@]}" > "$dir/run.log" 2>&1
  if grep "^FAIL" "$dir/run.log" | grep -q "$pattern"; then
    echo "PASS $name: caught ($(grep "^FAIL" "$dir/run.log" | grep -m 1 "$pattern" | cut -c 1-100))" | tee -a "$results"
  else
    echo "FAIL $name: the planted input was not caught, see $dir/run.log" | tee -a "$results"
  fi
}

case $suite in
  mutants)
    planted core_spacing_planted tb_core 900 "frame spacing" +case=tests/cases/top/spacing_planted.txt -- \
        $modem $top_models $common $ecp5 $clocking $phy $link_rtl $circuit_rtl $recovery_rtl $core_bench
    mutant fifo_reader_ignores_writer_reset tb_async_fifo 300 rtl/common/async_fifo.sv \
        's/assign rd_hold = rd_rst | rd_request | wr_acknowledge_at_rd | wr_request_at_rd | rd_acknowledge;/assign rd_hold = rd_rst | rd_request;/' \
        -- tests/models/tb_pkg.sv tests/models/tb_clock.sv $common tests/link/tb_async_fifo.sv
    mutant ingress_run_stops_in_los tb_line_ingress 600 rtl/circuit/line_ingress.sv \
        's/closed_control\[5:0\] <= run + (lost ? nom\[5:0\] : count_now\[5:0\]);/closed_control[5:0] <= run + (lost ? 6'"'"'d0 : count_now[5:0]);/' \
        -- $models $common $circuit_rtl tests/circuit/tb_line_ingress.sv
    mutant mapper_list_index_stuck tb_mapper_demapper 900 rtl/circuit/mapper.sv \
        's/list_index <= (frame_count == .1 || list_index == 4.(PROFILE_COUNT - 1)) ? 4.d0 : list_index + 4.d1;/list_index <= 4'"'"'d0;/' \
        -- $models $common $circuit_rtl tests/circuit/tb_mapper_demapper.sv
    mutant demapper_fill_never_fits tb_mapper_demapper 900 rtl/circuit/demapper.sv \
        's/assign fits = {1.b0, excess} <= {1.b0, missing, 1.b0};/assign fits = 1'"'"'b0;/' \
        -- $models $common $circuit_rtl tests/circuit/tb_mapper_demapper.sv
    mutant demapper_split_copies_ignored tb_mapper_demapper 900 rtl/circuit/demapper.sv \
        's/split_copies <= copies\[0\] != copies\[1\] .*;/split_copies <= 1'"'"'b0;/' \
        -- $models $common $circuit_rtl tests/circuit/tb_mapper_demapper.sv
    mutant link_output_ignores_stall tb_link_lanes 600 rtl/link/mdm_link_rx.sv \
        's/else if (block_ready) frame_valid <= block_valid;/else frame_valid <= block_valid;/' \
        -- $models $common $ecp5 $clocking $phy $link_rtl tests/link/tb_link_lanes.sv
    mutant link_report_not_cleared tb_link_lanes 600 rtl/link/mdm_link_rx.sv \
        's/pending\[source\] <= 16.(source_events\[source\]);/pending[source] <= pending[source] + 16'"'"'(source_events[source]);/' \
        -- $models $common $ecp5 $clocking $phy $link_rtl tests/link/tb_link_lanes.sv
    mutant link_underrun_not_reported tb_link_lanes 600 rtl/link/mdm_link_tx.sv \
        's/.wr_valid(pending != 16.d0),/.wr_valid(1'"'"'b0),/' \
        -- $models $common $ecp5 $clocking $phy $link_rtl tests/link/tb_link_lanes.sv
    mutant control_duplicates_delivered tb_link_lanes 600 rtl/link/link_control.sv \
        's/!(last_valid \&\& received_sequence == last_sequence)/1'"'"'b1/' \
        -- $models $common $ecp5 $clocking $phy $link_rtl tests/link/tb_link_lanes.sv
    ;;
  units)
    sim code_check tb_code_check 60 -- tests/models/tb_pkg.sv tests/models/selftest/tb_code_check.sv
    sim lane_check tb_lane_check 120 -- $models tests/models/selftest/tb_lane_check.sv
    sim line_check tb_line_check 120 -- $models tests/models/selftest/tb_line_check.sv
    sim modem_check tb_modem_check 300 -- $modem tests/models/selftest/tb_modem_check.sv
    sim async_fifo tb_async_fifo 300 -- tests/models/tb_pkg.sv tests/models/tb_clock.sv $common \
        tests/link/tb_async_fifo.sv
    sim link_lanes tb_link_lanes 600 -- $models $common $ecp5 $clocking $phy $link_rtl tests/link/tb_link_lanes.sv
    sim line_ingress tb_line_ingress 600 -- $models $common $circuit_rtl tests/circuit/tb_line_ingress.sv
    sim mapper_demapper tb_mapper_demapper 900 -- $models $common $circuit_rtl \
        tests/circuit/tb_mapper_demapper.sv
    sim codec tb_codec 120 -- $common rtl/common/enc8b10b.sv rtl/common/dec8b10b.sv tests/link/tb_codec.sv
    sim link_loop tb_link_loop 600 -- $common $link_rtl tests/link/tb_frames.sv tests/link/tb_skewed_lanes.sv \
        tests/link/tb_link_loop.sv
    sim link_disparity tb_link_disparity 120 -- tests/models/tb_pkg.sv tests/models/tb_clock.sv \
        tests/models/tb_lane_monitor.sv $common $link_rtl tests/link/tb_frames.sv tests/link/tb_link_disparity.sv
    sim link_repeats tb_link_repeats 120 -- tests/models/tb_pkg.sv tests/models/tb_clock.sv \
        tests/models/tb_lane_monitor.sv $common $link_rtl tests/link/tb_frames.sv tests/link/tb_link_repeats.sv
    # Every register starts at ones, so the receiver that is never clocked powers up with its
    # clock activity bit at 1.
    sim link_state tb_link_state 120 +verilator+rand+reset+1 -- $common $link_rtl tests/link/tb_frames.sv \
        tests/link/tb_skewed_lanes.sv tests/link/tb_link_state.sv
    sim circuit_loop tb_circuit_loop 600 -- $common $circuit_rtl tests/circuit/tb_circuit_loop.sv
    ;;
  top|top-long|top-core)
    # Every case of a suite runs side by side, each in its own build.
    cases="short far_reset"
    [ "$suite" = top ] && cases="short far_reset list_mismatch delay"
    # TOP_LIMIT raises the time limit of a run in seconds, for coverage builds on a loaded machine.
    limit=${TOP_LIMIT:-1800}
    if [ "$suite" = top-long ]; then
      cases="long short_latency idle_error receiver_reset repeat_hold"
      limit=${TOP_LIMIT:-14400}
    fi
    for case_name in $cases; do
      # The pin-level bench takes the design's own file list and the synthesis library's cells,
      # with the bidirectional pad replaced by tests/models/tb_cells.sv.
      if [ "$suite" != top-core ]; then
        library=$(yosys-config --datdir)/ecp5
        saved_flags=("${verilator_flags[@]}")
        verilator_flags+=(-DNO_INCLUDES -I"$library")
        sim top_$case_name tb_top $limit +case=tests/cases/top/$case_name.txt -- $modem $top_models \
            tests/models/tb_spi_host.sv tests/models/tb_cells.sv $ecp5 "$library/cells_sim.v" \
            "$library/cells_ff.vh" $(cat flow/design_files.txt) tests/top/tb_top.sv &
        verilator_flags=("${saved_flags[@]}")
      fi
      # tb_core has no host, so cases that use host commands run on the pin-level bench only.
      if [ "$suite" != top ] && [[ " list_mismatch short_latency idle_error receiver_reset repeat_hold " != *" $case_name "* ]]; then
        sim core_$case_name tb_core $limit +case=tests/cases/top/$case_name.txt -- $modem $top_models $common \
            $ecp5 $clocking $phy $link_rtl $circuit_rtl $recovery_rtl $core_bench &
      fi
    done
    wait
    ;;
  *)
    echo "unknown suite $suite"
    exit 2
    ;;
esac

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
missed=$(grep -c '^MISS' "$results")
if [ $((passed + failed + missed)) -eq 0 ]; then
  echo "FAIL no test ran"
  failed=1
fi
echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
