#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

build=build/top
library=$(yosys-config --datdir)/ecp5
mkdir -p "$build"

# The library includes its flip-flop and I/O files twice unless NO_INCLUDES is set, so they are listed once here.
iverilog -g2012 -DNO_INCLUDES -o "$build/top_smoke.vvp" -I "$library" \
    tests/top_smoke/top_smoke_tb.sv tests/models/ecp5/*.v \
    "$library/cells_sim.v" "$library/cells_ff.vh" "$library/cells_io.vh" $(cat flow/design_files.txt)
vvp -n "$build/top_smoke.vvp" | tee "$build/top_smoke.log"

grep -q "^smoke: PASS" "$build/top_smoke.log" && ! grep -q "FAIL" "$build/top_smoke.log"
