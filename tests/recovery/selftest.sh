#!/bin/bash
# Every run below has a planted fault and must fail. The script fails when one of them passes.
# COSIM_FLAGS adds options to every run, such as --define lag=0.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/tests_recovery}
rtl_dir=${RTL_DIR:-$root/rtl/recovery}
cases=$root/tests/cases/recovery
cosim=$build/cosim
read -r -a flags <<< "${COSIM_FLAGS:-}"
logs=$build/selftest
rm -rf "$logs" && mkdir -p "$logs"
status=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "NOT CAUGHT $name: the run passed"
    status=1
  elif [ -z "$pattern" ]; then
    echo "caught     $name: exit status $code"
  elif ! grep -q -- "$pattern" "$logs/$name.log"; then
    echo "NOT CAUGHT $name: no '$pattern' in $logs/$name.log"
    status=1
  else
    echo "caught     $name: $(grep -m1 -- "$pattern" "$logs/$name.log")"
  fi
}

# A plant only counts when the same run passes without it.
expect_pass() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "baseline   $name: passes"
  else
    echo "BASELINE FAILS $name: see $logs/$name.log"
    status=1
  fi
}

# Copies the RTL, changes one line with sed and builds a co-simulation from the copy.
plant() {
  local name=$1 file=$2 edit=$3
  local copy=$build/mutants/$name
  rm -rf "$copy" && mkdir -p "$copy/rtl"
  cp "$rtl_dir"/*.sv "$copy/rtl/"
  sed -i -e "$edit" "$copy/rtl/$file"
  if cmp -s "$rtl_dir/$file" "$copy/rtl/$file"; then
    echo "NOT CAUGHT $name: the edit '$edit' matched nothing in $file"
    status=1
    return 1
  fi
  make -s -C "$here" COSIM="$copy/cosim" RTL_DIR="$copy/rtl" "$copy/cosim" > "$copy/build.log" 2>&1
}

# BASELINES
for name in anchor outliers disabled far-restart residual-timeline probe-instant-stage; do
  expect_pass "$name" "$cosim" "${flags[@]}" --case "$cases/$name.case"
done
expect_pass fade-short-model "$cosim" "${flags[@]}" --model-only --scenario fade-short

# HARNESS
expect_failure flip-tdata "field tdata" "$cosim" "${flags[@]}" --case "$cases/anchor.case" --flip 170000:tdata:3
expect_failure flip-update "field upd_base" "$cosim" "${flags[@]}" --case "$cases/anchor.case" --flip 196000-196060:upd_base:0
expect_failure wrong-expectation "MISSED" "$cosim" "${flags[@]}" --case "$cases/bad/wrong-expectation.case"
expect_failure unreadable-case "cannot read" "$cosim" "${flags[@]}" --case "$cases/bad/unreadable.case"
expect_failure missing-case "cannot open" "$cosim" "${flags[@]}" --case "$cases/absent.case"
expect_failure unknown-scenario "FAIL" "$cosim" "${flags[@]}" --scenario no-such-scenario
expect_failure time-out "" timeout 2 "$cosim" "${flags[@]}" --model-only --scenario fade-short

# The sinks of fade-short see circuit 0 inverted for 1,000 cycles in service.
expect_failure scenario-bar "bars were missed" "$cosim" "${flags[@]}" --model-only --scenario fade-short --flip 20000000-20000999:tdata:0

# RTL
if plant outlier-edge frame_tracker.sv "s/residual\[7:0\] == '0)/residual[7:1] == '0)/"; then
  expect_failure outlier-edge "MISMATCH" "$build/mutants/outlier-edge/cosim" "${flags[@]}" --case "$cases/outliers.case"
fi
if plant ds1-target recovery_pkg.sv "s/TARGET_DS1 = 20'd4_632/TARGET_DS1 = 20'd4_633/"; then
  expect_failure ds1-target "MISMATCH" "$build/mutants/ds1-target/cosim" "${flags[@]}" --case "$cases/disabled.case"
fi
if plant term-digit frame_tracker.sv "s/2'd2: return {1'd0, single, 1'd0};/2'd2: return {2'd0, single};/"; then
  expect_failure term-digit "MISMATCH" "$build/mutants/term-digit/cosim" "${flags[@]}" --case "$cases/residual-timeline.case"
fi
if plant term-snapshot frame_tracker.sv "s/behind = index\[5:0\] - /behind = (due ? next_index[5:0] : index[5:0]) - /"; then
  expect_failure term-snapshot "MISMATCH" "$build/mutants/term-snapshot/cosim" "${flags[@]}" --case "$cases/probe-instant-stage.case"
fi
if plant keep-bound frame_tracker.sv "s/known <= known \&\& !past \&\& !ahead;/known <= known \&\& !past;/"; then
  expect_failure keep-bound "MISMATCH" "$build/mutants/keep-bound/cosim" "${flags[@]}" --case "$cases/far-restart.case"
fi

exit $status
