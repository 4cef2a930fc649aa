#!/bin/bash
# Builds the two-image line fault bench and runs a set of cases: tests/top_faults/run.sh [ci | full | bad | all] [NAME...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

set_name=${1:-ci}
[ $# -gt 0 ] && shift
only=" $* "
build=build/top_faults
mkdir -p "$build"
results=$build/results-$set_name.txt
: > "$results"

for tool in verilator yosys-config timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found" | tee -a "$results"
    exit 1
  fi
done

library=$(yosys-config --datdir)/ecp5
files="tests/models/tb_pkg.sv tests/models/tb_clock.sv tests/models/tb_link_tx.sv tests/models/tb_link_rx.sv
       tests/models/tb_modem.sv tests/models/tb_spi_host.sv tests/models/tb_cells.sv $(ls tests/models/ecp5/*.v)
       $library/cells_sim.v $library/cells_ff.vh $(cat flow/design_files.txt) tests/models/line_clock.sv
       tests/models/framed_line.sv tests/top/tb_top_faults.sv"
for file in $files tests/cases/top_faults/cases.txt; do
  if [ ! -f "$file" ]; then
    echo "FAIL not built, missing $file" | tee -a "$results"
    exit 1
  fi
done

# REUSE=1 runs the last build of the bench again, for cases added to a run in progress.
start=$SECONDS
if [ -n "${REUSE:-}" ] && [ -x $build/obj/Vtb_top_faults ]; then
  echo "reusing the build of $(date -r $build/obj/Vtb_top_faults +%H:%M)"
elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs -O3 -j 2 \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0" -Itests/top -DNO_INCLUDES -I$library --top-module tb_top_faults \
    -Mdir $build/obj $files > $build/build.log 2>&1; then
  echo "FAIL tb_top_faults: not built, see $build/build.log" | tee -a "$results"
  grep -m 5 '%Error' $build/build.log
  exit 1
else
  echo "built in $((SECONDS - start)) s"
fi

# run_case NAME VERDICT PLUSARGS...: a pass case needs its PASS line and no FAIL, a bad case a FAIL
run_case() {
  local name=$1 verdict=$2
  shift 2
  local log=$build/$name.log begin=$SECONDS
  timeout ${LIMIT:-5400} $build/obj/Vtb_top_faults "$@" > "$log" 2>&1
  local status=$?
  local took="$((SECONDS - begin)) s, $(grep -m 1 '^simulated' "$log")"
  if [ "$verdict" = fail ]; then
    if grep -q '^FAIL' "$log"; then
      echo "PASS $name: fails as it must ($(grep -m 1 '^FAIL' "$log" | cut -c 1-160)) ($took)"
    else
      echo "FAIL $name: the bad input was not caught, see $log ($took)"
    fi
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: timed out, see $log"
  elif [ $status -ne 0 ] || ! grep -q '^PASS tb_top_faults' "$log" || grep -q '^FAIL' "$log"; then
    if grep -q "^top_faults/$name " tests/known_misses.txt && grep -q '^FAIL' "$log"; then
      echo "MISS $name: fails as listed in tests/known_misses.txt, first: $(grep -m 1 '^FAIL' "$log" | cut -c 1-160) ($took)"
    else
      echo "FAIL $name: $(grep -c '^FAIL' "$log") failed checks, first: $(grep -m 1 '^FAIL' "$log" | cut -c 1-160) ($took)"
    fi
  elif grep -q "^top_faults/$name " tests/known_misses.txt; then
    echo "FAIL $name: passes but is listed as a miss in tests/known_misses.txt ($took)"
  else
    echo "PASS $name: $(grep -c '^ok' "$log") checks ($took)"
  fi
}
export -f run_case
export build

grep -v '^#' tests/cases/top_faults/cases.txt | while read -r sets name plusargs; do
  if [ "$set_name" != all ] && [[ ",$sets," != *",$set_name,"* ]]; then continue; fi
  if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then continue; fi
  verdict=${plusargs##* }
  printf 'run_case %s %s %s\n' "$name" "$verdict" "${plusargs% *}"
done | xargs -d '\n' -P "${JOBS:-9}" -I{} bash -c '{}' | tee -a "$results"

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
missed=$(grep -c '^MISS' "$results")
if [ $((passed + failed + missed)) -eq 0 ]; then
  echo "FAIL nothing ran"
  exit 1
fi
echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
