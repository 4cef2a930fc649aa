#!/bin/sh
# Run every named make stage, go on past a failure, and end with one summary line.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=""

for stage in "$@"; do
    echo "=== stage $stage"
    start=$(date +%s)
    if make --no-print-directory "$stage"; then
        passed=$((passed + 1))
        echo "=== stage $stage passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $stage"
        echo "=== stage $stage FAILED in $(( $(date +%s) - start )) s"
    fi
done

[ -z "$failures" ] || echo "failed stages:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
