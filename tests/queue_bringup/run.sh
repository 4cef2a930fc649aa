#!/bin/sh
# Usage: tests/queue_bringup/run.sh   (QUEUE_RTL and QUEUE_OUT may point at another copy of the RTL and another build folder)
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${QUEUE_OUT:-$root/build/queue/bringup}
rtl=${QUEUE_RTL:-$root/rtl/queue}
mkdir -p "$out"

files="$root/rtl/common/sync_bits.sv $root/rtl/common/async_fifo.sv $root/rtl/common/stream_register.sv"
for name in queue_pkg queue_counters prefetch_fifo gfp_encapsulator gfp_delineator queue_manager queue_unit; do
    files="$files $rtl/$name.sv"
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/queue_bench" --top-module queue_bench \
    $files "$root/tests/queue_bringup/queue_bench.sv" -o queue_bench > "$out/queue_bench.build.log" 2>&1
"$out/queue_bench/queue_bench" > "$out/queue_bench.log"
grep -E '^(PASS|FAIL)' "$out/queue_bench.log"
grep -q '^PASS' "$out/queue_bench.log"
