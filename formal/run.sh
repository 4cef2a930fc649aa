#!/bin/sh
set -u
name=$1
model=$2
expect=$3                  # pass, or the message of the property the run must break
case_file=$4               # scenario the counterexample must match, or -
shift 4                    # the rest are CONSTANT=VALUE settings
build=${BUILD:?BUILD is not set}
limit=${TIME_LIMIT:-300}
work=$build/$name
mkdir -p "$work"

verdict() {
  printf '%-28s %-8s %s\n' "$name" "$1" "$2"
  [ "$1" = pass ] || [ "$1" = caught ]
}

# SETTINGS
cp "$model" "$work/model.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$work/model.m"; then
    verdict FAIL "no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$work/model.m"
done

# GENERATE AND BUILD
# A pass run takes a fixed thread count, so that its time against the limit
# does not depend on how many cores the machine has. A counterexample run uses
# one thread so that its trace is the same every time.
threads=${THREADS:?THREADS is not set}
[ "$expect" = pass ] || threads=1
if ! rumur --quiet --colour off --threads $threads --deadlock-detection stuttering \
     --output "$work/verifier.c" "$work/model.m" 2> "$work/rumur.log"; then
  verdict FAIL "rumur rejected the model, see $work/rumur.log"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$work/verifier" "$work/verifier.c" -lpthread \
     2> "$work/cc.log"; then
  verdict FAIL "cc failed, see $work/cc.log"
  exit 1
fi

# CHECK
start=$(date +%s)
timeout "$limit" "$work/verifier" > "$work/result.log" 2>&1 < /dev/null
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/result.log" | tail -1)
found=$(grep -A2 'error trace for the error' "$work/result.log" | sed -n '3s/^[[:space:]]*//p')
[ -n "$found" ] || found=$(grep -m1 -E 'deadlock|not hit|Assertion failed|failed' "$work/result.log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  verdict FAIL "time-out after $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$work/result.log" \
     && ! grep -q 'not hit' "$work/result.log"; then
    verdict pass "${states:-?} states, $seconds s"
    exit 0
  fi
  verdict FAIL "${found:-verifier exit $status}, see $work/result.log"
  exit 1
fi

if [ $status -ne 1 ] || ! printf '%s\n' "$found" | grep -qF -- "$expect"; then
  verdict FAIL "expected \"$expect\", got \"${found:-verifier exit $status}\""
  exit 1
fi

# SCENARIO
here=$(dirname "$0")
python3 "$here/trace2case.py" --name "$name" --settings "$*" \
  "$work/result.log" > "$work/scenario.case" || { verdict FAIL "trace not converted"; exit 1; }
if [ "$case_file" != - ]; then
  if [ "${UPDATE_CASES:-0}" = 1 ]; then
    cp "$work/scenario.case" "$case_file"
  elif ! cmp -s "$work/scenario.case" "$case_file"; then
    verdict FAIL "counterexample differs from $case_file"
    exit 1
  fi
fi
verdict caught "$expect (${states:-?} states, $seconds s)"
