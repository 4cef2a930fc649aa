#!/bin/bash
# Repeated E1 frame searches of all 32 monitors: tests/framer/e1_search.sh [SEARCHES per monitor [SEED]],
# or tests/framer/e1_search.sh planted for the planted faults of the search
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${E1_SEARCH_BUILD:-build/e1_search}
mode=runs
if [ "${1:-}" = planted ]; then
  mode=planted
  shift
fi
searches=${1:-24}
seed=${2:-1}
mkdir -p "$build"
results=$build/results-$mode.txt
: > "$results"

rtl="rtl/framer/framer_pkg.sv rtl/framer/framer_decode.sv rtl/framer/framer_hunter.sv rtl/framer/framer_monitor.sv
     rtl/framer/framer_bank.sv"
bench="tests/framer/tb_e1_search.sv"
top=tb_e1_search
includes=-Itests/framer
export build rtl bench top includes
. tests/framer/bench_runner.sh
need_tools verilator timeout patch
need_files $rtl $bench tests/framer/e1_reference.svh

# Planted faults: name, file, sed expression and the bench's arguments, split by '#'. Each must make
# its run fail. A patch in place of the file plants a change over several files, and takes no sed.
planted="imitation_rule#tests/cases/framer/imitation_rule.patch#-#+searches=24 +verilator+seed+7920 +sa=00110
first_qualified#rtl/framer/framer_monitor.sv#s/if (s.clean == 10'd1 \&\& s.completed == 10'd1) begin/if (s.completed != 10'd0) begin/#+searches=24 +verilator+seed+7920
stale_entries#rtl/framer/framer_decode.sv#s/entry = state.first_pass \&\& !half ? {FRESH_PHASE, FRESH_PHASE} : pair;/entry = pair;/#+searches=24 +verilator+seed+7920
window_from_reset#rtl/framer/framer_decode.sv#s/full = !(state.first_pass \&\& state.phase < 10'd6);/full = 1'b1;/#+searches=24 +verilator+seed+7920 +late_start
no_search_limit#rtl/framer/framer_monitor.sv#s/end else if (state.double_frames == E1_SEARCH_LIMIT \&\& facts.confirmed) begin/end else if (1'b0) begin/#+searches=4 +verilator+seed+7920 +sa=00110 +slot1=11111111 +steady
search_limit_15#rtl/framer/framer_pkg.sv#s/E1_SEARCH_LIMIT = 5'd31;/E1_SEARCH_LIMIT = 5'd15;/#+searches=4 +verilator+seed+7920 +sa=00000 +slot1=11011000 +steady"

if [ "$mode" = planted ]; then
  echo "$planted" | while IFS='#' read -r name target expression args; do
    printf 'plant_fault %q %q %q %s\n' "$name" "$target" "$expression" "$args"
  done | xargs -d '\n' -P "${JOBS:-2}" -I{} bash -c '{}' | tee -a "$results"
  tally
  exit
fi

if ! verilate $build $rtl $bench; then
  echo "FAIL not built, see $build/build.log" | tee -a "$results"
  grep -m 5 '%Error' $build/build.log
  exit 1
fi

# Name and plusargs of each run. Sa is Sa4 to Sa8. The sa_00110, sa_00011_crc4 and sa_10011 runs give a
# word from the NFAS word into time slot 1 that reads 0011011 when two or three payload bits fit. The
# steady runs fix time slot 1 so that such a word reads 0011011 in every double frame, and every
# search then ends at the search limit.
runs="usual +si=1 +a=0 +sa=11111
crc4 +si=2 +a=0 +sa=11111 +framing=1
rai +si=1 +a=1 +sa=11111
rai_si0 +si=0 +a=1 +sa=11111
sa4_data +si=1 +a=0 +sa=11111 +sa4_data
sa_01011 +si=0 +a=1 +sa=01011
sa_10101 +si=1 +a=0 +sa=10101
sa_00001 +si=1 +a=1 +sa=00001
late_start +si=1 +a=0 +sa=11111 +late_start
imitations +si=1 +a=0 +sa=11111 +imitations
imitations_late_start +si=1 +a=0 +sa=11111 +imitations +late_start
imitations_crc4 +si=2 +a=1 +sa=11111 +framing=1 +imitations
sa_00110 +si=1 +a=0 +sa=00110
sa_00011_crc4 +si=2 +a=0 +sa=00011 +framing=1
sa_10011 +si=1 +a=0 +sa=10011
steady_00110 +si=1 +a=0 +sa=00110 +slot1=11111111 +steady
steady_00000_crc4 +si=2 +a=0 +sa=00000 +slot1=11011000 +framing=1 +steady"

while read -r name args; do
  begin=$SECONDS
  seed=$((seed + 7919))
  echo "$name: seed $seed"
  timeout 1200 $build/obj/V$top +searches=$searches +verilator+seed+$seed $args > $build/$name.log 2>&1
  status=$?
  grep -E '^(FAIL|summary|histogram|imitations)' $build/$name.log | head -12
  if [ $status -eq 124 ]; then
    echo "FAIL $name: timed out" | tee -a "$results"
  elif [ $status -ne 0 ] || ! grep -q '^PASS tb_e1_search' $build/$name.log || grep -q '^FAIL' $build/$name.log; then
    echo "FAIL $name: see $build/$name.log" | tee -a "$results"
  else
    echo "PASS $name (run $((SECONDS - begin)) s)" | tee -a "$results"
  fi
done <<< "$runs"

tally
