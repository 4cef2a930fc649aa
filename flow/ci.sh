#!/bin/sh
# Run the named make stages side by side, print each stage's output when it ends, and end with one summary line.
cd "$(dirname "$0")/.."
logs=${BUILD:-build}/ci
rm -rf "$logs"
mkdir -p "$logs"

for stage in "$@"; do
    (
        start=$(date +%s)
        make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1
        echo "$? $(( $(date +%s) - start ))" > "$logs/$stage.status"
    ) &
done
wait

passed=0
failed=0
failures=""
for stage in "$@"; do
    echo "=== stage $stage"
    cat "$logs/$stage.log"
    code=1
    seconds=0
    [ -f "$logs/$stage.status" ] && read code seconds < "$logs/$stage.status"
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== stage $stage passed in $seconds s"
    else
        failed=$((failed + 1))
        failures="$failures $stage"
        echo "=== stage $stage FAILED in $seconds s"
    fi
done

[ -z "$failures" ] || echo "failed stages:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
