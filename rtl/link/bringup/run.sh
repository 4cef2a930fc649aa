#!/bin/sh
# Usage: rtl/link/bringup/run.sh   (builds and runs the link bring-up benches under build/link/)
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/link/bringup
mkdir -p "$out"

common="$root/rtl/common/downpour_pkg.sv $root/rtl/common/sync_bits.sv $root/rtl/common/async_fifo.sv $root/rtl/common/toggle_sync.sv $root/rtl/common/enc8b10b.sv $root/rtl/common/dec8b10b.sv"
link="$root/rtl/link/link_lane_rx.sv $root/rtl/link/mdm_link_tx.sv $root/rtl/link/mdm_link_rx.sv $root/rtl/link/link_control.sv"

for bench in codec_bench fifo_bench link_bench; do
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/$bench" --top-module $bench \
        $common $link "$root/rtl/link/bringup/$bench.sv" -o $bench > "$out/$bench.build.log" 2>&1
    "$out/$bench/$bench" > "$out/$bench.log"
    grep -E '^(PASS|FAIL)' "$out/$bench.log"
    grep -q '^PASS' "$out/$bench.log"
done
