#!/bin/sh
# Usage: flow/synth_top.sh [--route] [file.sv ...]   (default files: rtl/top/*.sv)
set -eu
cd "$(dirname "$0")/.."

route=no
if [ "${1:-}" = "--route" ]; then
    route=yes
    shift
fi
if [ $# -eq 0 ]; then
    set -- rtl/top/*.sv
fi

build=build/top
library=$(yosys-config --datdir)/ecp5
mkdir -p "$build"

python3 flow/pincheck.py --lpf constraints/downpour.lpf --top rtl/top/downpour_top.sv

# The simulation library gives the Diamond I/O cells (BB, IFS1P3DX, OFS1P3BX) as blackboxes, and
# read_slang takes the vendor primitives from cells_bb.v so that their parameters are visible.
yosys -q -l "$build/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $library/cells_bb.v $* --top downpour_top; synth_ecp5 -top downpour_top -json $build/top.json"

if [ "$route" = no ]; then
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$build/top.json" --lpf constraints/downpour.lpf \
        --pack-only -l "$build/pack.log" -q
else
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$build/top.json" --lpf constraints/downpour.lpf \
        --post-route flow/route_check.py --textcfg "$build/top.config" -l "$build/pnr.log" -q
    ecppack "$build/top.config" "$build/top.bit"
fi
