#!/bin/bash
# Builds the counter bank testbench and runs every test: tests/host_counters/run.sh [planted] [NAME...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/framer_tests/host_counters
mode=tests
if [ "${1:-}" = planted ]; then
  mode=planted
  shift
fi
only=" $* "
mkdir -p "$build"
results=$build/results-$mode.txt
: > "$results"

rtl="rtl/common/downpour_pkg.sv rtl/common/sync_bits.sv rtl/circuit/circuit_ram.sv rtl/host/list_guard.sv
     rtl/host/profile_handshake.sv rtl/host/spi_slave.sv rtl/host/list_shadow.sv rtl/host/register_bank.sv
     rtl/host/host_unit.sv rtl/common/stream_register.sv rtl/host/counter_merge.sv rtl/host/event_collector.sv"
bench="tests/host/host_tb_pkg.sv tests/host/spi_master.sv tests/host_counters/tb_host_counters.sv"

# Each line: name, then the bench's arguments. The SCK edges sit just after a core_clk edge unless
# the line asks for random phases, which gives the slowest edge detection.
tests="full_rate +test=full_rate
full_rate_random_phase +test=full_rate +random_phase
hot_counter +test=hot_counter
bypass +test=bypass
snapshot_in_sweep +test=snapshot_in_sweep
epoch_wrap +test=epoch_wrap
wrap +test=wrap
core_reset +test=core_reset
collectors +test=collectors
bad_test_name +test=no_such_test|unknown test"

# Planted faults: name, file, sed expression and the test that must catch it, split by '#'.
planted="no_oldest_bypass#rtl/host/register_bank.sv#s/^    if (live_hit\[2\]) current = result_oldest.live;//#bypass
no_late_bypass#rtl/host/register_bank.sv#s/^    if (live_hit\[1\]) current = result_late.live;//#hot_counter
snapshot_cycle_increment_lost#rtl/host/register_bank.sv#s/issue_epoch <= counter_read \&\& snapshot ? epoch + 1'b1 : epoch;/issue_epoch <= snapshot ? epoch + 1'b1 : epoch;/#full_rate
no_sweep#rtl/host/register_bank.sv#s/if (snapshot) sweep_left <= 10'd512;/if (snapshot) sweep_left <= 10'd0;/#epoch_wrap
short_clear#rtl/host/register_bank.sv#s/if (clear_index == 9'd511) clearing <= 1'b0;/if (clear_index == 9'd510) clearing <= 1'b0;/#core_reset
fixed_priority#rtl/host/register_bank.sv#s/candidate = int'(last_channel) + k;/candidate = k - 1;/#full_rate
copy_never_read#rtl/host/register_bank.sv#s/current.epoch == fetch_epoch ? current_copy : current.value/current.value/#snapshot_in_sweep
amount_of_one#rtl/host/event_collector.sv#s/count_amount <= 16'(pending\[position\]);/count_amount <= 16'd1;/#collectors"

top=tb_host_counters
includes="-Itests/host -Itests/host_counters"
export build rtl bench top includes
. tests/framer/bench_runner.sh
need_tools verilator timeout
need_files $rtl $bench tests/host_counters/host_counter_tests.svh

# run NAME DIR EXPECTED ARGS...: one run, judged by its PASS line, or by the failure it must show
run_one() {
  local name=$1 dir=$2 expected=$3
  shift 3
  local log=$dir/$name.log start=$SECONDS
  timeout 600 "$dir/obj/Vtb_host_counters" "$@" > "$log" 2>&1
  local status=$? seconds=$((SECONDS - start))
  if [ -n "$expected" ]; then
    if grep -m 1 '^FAIL' "$log" | grep -q "$expected"; then
      echo "PASS $name: fails as it must ($(grep -m 1 '^FAIL' "$log" | cut -c 1-110))"
    else
      echo "FAIL $name: did not fail with '$expected', see $log"
    fi
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after 600 s, see $log"
  elif [ $status -ne 0 ] || ! grep -q '^PASS tb_host_counters' "$log" || grep -q '^FAIL' "$log"; then
    echo "FAIL $name ($seconds s): $(grep -m 1 '^FAIL' "$log" | cut -c 1-160), see $log"
  else
    echo "PASS $name ($seconds s, $(grep -m 1 '^summary' "$log" | sed 's/[^:]*: //'))"
  fi
}
export -f run_one

if [ $mode = tests ]; then
  start=$SECONDS
  if ! verilate $build $rtl $bench; then
    echo "FAIL not built, see $build/build.log" | tee -a "$results"
    grep -m 5 '%Error' $build/build.log
    exit 1
  fi
  echo "built in $((SECONDS - start)) s"
  echo "$tests" | while IFS= read -r line; do
    spec=${line%%|*}
    expected=""
    [[ "$line" == *"|"* ]] && expected=${line#*|}
    name=${spec%% *}
    if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then continue; fi
    printf 'run_one %q %q %q %s\n' "$name" "$build" "$expected" "${spec#* }"
  done | xargs -d '\n' -P "${JOBS:-$(nproc)}" -I{} bash -c '{}' | tee -a "$results"
else
  echo "$planted" | while IFS='#' read -r name target expression test; do
    if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then continue; fi
    args=$(echo "$tests" | awk -v t="$test" '$1 == t {$1 = ""; print}' | cut -d '|' -f 1)
    printf 'plant_fault %q %q %q %s\n' "$name" "$target" "$expression" "$args"
  done | xargs -d '\n' -P "${JOBS:-4}" -I{} bash -c '{}' | tee -a "$results"
fi

tally
