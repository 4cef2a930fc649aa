#!/bin/sh
# Usage: rtl/host/bringup/run.sh   (builds and runs the host bring-up bench under build/host/)
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host/bringup
mkdir -p "$out"

rtl="$root/rtl/common/downpour_pkg.sv $root/rtl/common/sync_bits.sv $root/rtl/circuit/circuit_ram.sv
     $root/rtl/circuit/profile_table.sv"
for name in list_guard profile_handshake spi_slave list_shadow register_bank host_unit; do
    rtl="$rtl $root/rtl/host/$name.sv"
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/host_bench" --top-module host_bench \
    $rtl "$root/rtl/host/bringup/host_bench.sv" -o host_bench > "$out/host_bench.build.log" 2>&1
"$out/host_bench/host_bench" > "$out/host_bench.log"
grep -E '^(PASS|FAIL)' "$out/host_bench.log"
grep -q '^PASS' "$out/host_bench.log"
