#!/bin/bash
# Builds the host unit testbench and runs every test and case: tests/host/run.sh [planted] [NAME...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/tests_host
mode=tests
if [ "${1:-}" = planted ]; then
  mode=planted
  shift
fi
only=" $* "
mkdir -p "$build"
results=$build/results-$mode.txt
: > "$results"

rtl="rtl/common/downpour_pkg.sv rtl/common/sync_bits.sv rtl/circuit/circuit_ram.sv rtl/circuit/profile_table.sv
     rtl/host/list_guard.sv rtl/host/profile_handshake.sv rtl/host/spi_slave.sv rtl/host/list_shadow.sv
     rtl/host/register_bank.sv rtl/host/host_unit.sv"
bench="tests/host/host_tb_pkg.sv tests/host/host_end.sv tests/host/modem_model.sv tests/host/spi_master.sv
       tests/host/rule_monitor.sv tests/host/tb_host.sv"

# Each line: name, then the bench's arguments. A line with a bar must fail, with the text after the
# bar in its first FAIL line. The unit counts frames, not cycles, so the long scenarios run with
# frames of 3,000 cycles, which still hold every SPI access of a step.
tests="spi_registers +test=spi_registers
spi_registers_odd +test=spi_registers_odd
spi_autoincrement +test=spi_autoincrement
spi_random +test=spi_random +seed=7
spi_counters +test=spi_counters
spi_collisions +test=spi_collisions
spi_cut +test=spi_cut
spi_domain_reset +test=spi_domain_reset
spi_core_reset +test=spi_core_reset
hs_normal +test=hs_normal
hs_accept_deadline +test=hs_accept_deadline
hs_accept_tick +test=hs_accept_tick
hs_accept_late +test=hs_accept_late
hs_second_request +test=hs_second_request
hs_force_and_request +test=hs_force_and_request
hs_force_then_request +test=hs_force_then_request
hs_two_forces +test=hs_two_forces
hs_refused +test=hs_refused
hs_modem_reject +test=hs_modem_reject
hs_link_down +test=hs_link_down
hs_core_reset +test=hs_core_reset
list_protected_write +frame=3000 +test=list_protected_write
list_unlock +frame=3000 +test=list_unlock
list_bad_lock +frame=3000 +test=list_bad_lock
list_echo_break +frame=3000 +test=list_echo_break
meet_enable_event +test=meet_enable_event
meet_mdio_busy +test=meet_mdio_busy
meet_step_open_list +frame=3000 +test=meet_step_open_list
case_old_rule_accept_lost +frame=3000 +case=tests/cases/handshake/old_rule_accept_lost.case
case_answer_outlives_cancel +frame=3000 +case=tests/cases/handshake/answer_outlives_cancel.case
case_announcements_lost +frame=3000 +case=tests/cases/handshake/announcements_lost_on_modem_link.case
case_announcements_limit +frame=3000 +case=tests/cases/handshake/announcements_lost_on_modem_link.case +bad_run=15
case_runlist_old_rule +frame=3000 +case=tests/cases/handshake/runlist_old_rule.case
case_runlist_stale_echo +frame=3000 +case=tests/cases/handshake/runlist_stale_echo.case
case_runlist_stale_report +frame=3000 +case=tests/cases/handshake/runlist_stale_report.case
bad_case_missing +case=tests/cases/host/no_such.case|cannot be opened
bad_case_unparsed +case=tests/cases/host/unparsed_line.case|unparsed line
bad_case_event +case=tests/cases/host/unknown_event.case|has no mapping
bad_case_no_end +case=tests/cases/host/no_end.case|no end line
bad_case_step_order +case=tests/cases/host/step_order.case|unparsed line
bad_test_name +test=no_such_test|unknown test
meet_enable_event_wrong +test=meet_enable_event +wrong_expectation|int_n with the event
meet_mdio_busy_wrong +test=meet_mdio_busy +wrong_expectation|register 0x0420
meet_step_open_list_wrong +frame=3000 +test=meet_step_open_list +wrong_expectation|expected no word"

# Planted faults: name, file, sed expression and the test that must catch it, split by '#'. Each
# test passes on the unit as committed, so a catch is the planted fault's own. Removing rst from the
# SPI slave's field reset was tried and is equivalent, because the reset also holds the synchronized
# CS_n high.
planted="lead_31#rtl/host/profile_handshake.sv#s/parameter int LEAD = 32,/parameter int LEAD = 31,/#hs_normal
min_announce_15#rtl/host/profile_handshake.sv#s/parameter int MIN_ANNOUNCE = 16,/parameter int MIN_ANNOUNCE = 15,/#hs_accept_late
hold_8#rtl/host/profile_handshake.sv#s/parameter int HOLD_FRAMES = 64,/parameter int HOLD_FRAMES = 8,/#list_unlock
ack_headers_1#rtl/host/profile_handshake.sv#s/parameter int ACK_HEADERS = 32/parameter int ACK_HEADERS = 1/#case_runlist_stale_echo
no_cancel#rtl/host/profile_handshake.sv#/phase == CONFIRMED \&\& phase_n == CONFIRMED/,/cancel_n = 1'b1;/s/cancel_n = 1'b1;/cancel_n = 1'b0;/#case_old_rule_accept_lost
any_accept#rtl/host/profile_handshake.sv#s/phase == CONFIRMED \&\& ctl_rx_arg\[31:0\] == switch_number;/phase == CONFIRMED;/#case_answer_outlives_cancel
uack_while_pending#rtl/host/list_guard.sv#s/uack_mask <= far_unusable \& ~usable \& ~pending_local;/uack_mask <= far_unusable;/#case_runlist_old_rule
refusal_ignored#rtl/host/list_guard.sv#s/usable <= EXISTS \& ~unusable \& ~far_unusable \& ~mismatch \& ~far_mismatch;/usable <= EXISTS;/#hs_refused
write_gate_open#rtl/host/list_guard.sv#s/\&\& open_mask\[entry_profile\];/;/#list_protected_write
check_failure_hidden#rtl/host/list_guard.sv#s/check_failed <= !list_valid\[p\];/check_failed <= 1'b0;/#list_bad_lock
miso_late#rtl/host/spi_slave.sv#s/.STAGES(3)/.STAGES(4)/#spi_autoincrement
miso_held#rtl/host/spi_slave.sv#s/miso_enable <= !rst \&\& !cs_n;/miso_enable <= !rst;/#spi_cut
write_early#rtl/host/spi_slave.sv#/WRITE_DATA:/,/bus_write/s/count == 5'd31/count == 5'd30/#spi_cut
scratch_not_reset#rtl/host/register_bank.sv#s/^      scratch <= '0;/      scratch <= scratch;/#spi_core_reset
miso_late_data#rtl/host/spi_slave.sv#s/logic sck, cs_n, mosi, sck_last, rise;/logic sck, cs_n, mosi, sck_last, sck_older, rise;\n  always_ff @(posedge clk) sck_older <= sck_last;/;s/assign rise = sck \&\& !sck_last \&\& !cs_n;/assign rise = sck_last \&\& !sck_older \&\& !cs_n;/#spi_autoincrement
clear_wins#rtl/host/register_bank.sv#s/^                    | events;/                    | (events \& ~(write_system \&\& address[7:0] == ADDRESS_INT_STATUS[7:0] ? data[7:0] : 8'd0));/#spi_collisions
snapshot_late#rtl/host/register_bank.sv#s/^  logic        snapshot;/  logic        snapshot, snapshot_late;\n  always_ff @(posedge clk) snapshot_late <= snapshot;/;s/else if (snapshot) copy\[i\] <= wide;/else if (snapshot_late) copy[i] <= wide;/#spi_collisions"

for tool in verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found" | tee -a "$results"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# build DIR FILES...: one Verilator build of the bench
build_bench() {
  local dir=$1
  shift
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs -O3 -j 12 \
      -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0" -Itests/host --top-module tb_host -Mdir "$dir/obj" "$@" \
      > "$dir/build.log" 2>&1
}

# run NAME DIR EXPECTED ARGS...: one run of a built bench, judged by its PASS line, or by the failure
# it must show when EXPECTED is not empty
run_one() {
  local name=$1 dir=$2 expected=$3
  shift 3
  local log=$dir/$name.log start=$SECONDS
  timeout 600 "$dir/obj/Vtb_host" "$@" > "$log" 2>&1
  local status=$? seconds=$((SECONDS - start))
  if [ -n "$expected" ]; then
    if grep -m 1 '^FAIL' "$log" | grep -q "$expected"; then
      echo "PASS $name: fails as it must ($(grep -m 1 '^FAIL' "$log" | cut -c 1-110))"
    else
      echo "FAIL $name: did not fail with '$expected', see $log"
    fi
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after 600 s, see $log"
  elif [ $status -ne 0 ] || ! grep -q '^PASS tb_host' "$log" || grep -q '^FAIL' "$log"; then
    echo "FAIL $name ($seconds s): $(grep -m 1 '^FAIL' "$log" | cut -c 1-160), see $log"
  else
    echo "PASS $name ($seconds s, $(grep -m 1 '^summary' "$log" | sed 's/.*: //'))"
  fi
}
export -f run_one

missing=""
for file in $rtl $bench tests/host/host_tests.svh tests/host/case_replay.svh; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "FAIL not built, missing$missing" | tee -a "$results"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ $mode = tests ]; then
  start=$SECONDS
  if ! build_bench $build $rtl $bench; then
    echo "FAIL not built, see $build/build.log" | tee -a "$results"
    grep -m 5 '%Error' $build/build.log
    echo "0 passed, 1 failed"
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
  # Every planted fault is built from a copy of its file and must make its test fail.
  plant() {
    local name=$1 target=$2 expression=$3 test=$4
    local dir=$build/planted/$name
    mkdir -p "$dir"
    local copy=$dir/$(basename "$target")
    sed "$expression" "$target" > "$copy"
    if cmp -s "$target" "$copy"; then
      echo "FAIL $name: the planted fault no longer applies to $target"
      return
    fi
    local files=""
    for file in $rtl; do
      if [ "$file" = "$target" ]; then files="$files $copy"; else files="$files $file"; fi
    done
    if ! build_bench "$dir" $files $bench; then
      echo "FAIL $name: not built, see $dir/build.log"
      return
    fi
    local args
    args=$(echo "$tests" | awk -v t="$test" '$1 == t {$1 = ""; print}' | cut -d '|' -f 1)
    timeout 600 "$dir/obj/Vtb_host" $args > "$dir/run.log" 2>&1
    if grep -q '^FAIL' "$dir/run.log"; then
      echo "PASS $name: caught by $test ($(grep -m 1 '^FAIL' "$dir/run.log" | cut -c 1-120))"
    else
      echo "FAIL $name: not caught by $test, see $dir/run.log"
    fi
  }
  export -f plant build_bench
  export build rtl bench tests
  echo "$planted" | while IFS='#' read -r name target expression test; do
    if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then continue; fi
    printf 'plant %q %q %q %q\n' "$name" "$target" "$expression" "$test"
  done | xargs -d '\n' -P "${JOBS:-4}" -I{} bash -c '{}' | tee -a "$results"
fi

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL no test ran"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
