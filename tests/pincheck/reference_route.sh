#!/bin/sh
# Usage: tests/pincheck/reference_route.sh [pins.lpf [clock_reset.sv [top.sv]]]
set -eu
cd "$(dirname "$0")/../.."

lpf=${1:-constraints/downpour.lpf}
clocks=${2:-rtl/top/clock_reset.sv}
top=${3:-tests/cases/pincheck/reference/reference_top.sv}
build=${REFERENCE_BUILD:-build/pll/reference}
library=$(yosys-config --datdir)/ecp5
mkdir -p "$build"

yosys -q -l "$build/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $library/cells_bb.v \
    $top $clocks rtl/top/reset_sync.sv rtl/top/clock_monitor.sv rtl/top/edge_clock_start.sv \
    rtl/top/sdram_pads.sv rtl/top/rgmii_pads.sv rtl/top/mdm_tx_phy.sv rtl/top/mdm_rx_phy.sv \
    --top reference_top; synth_ecp5 -top reference_top -json $build/reference.json"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$build/reference.json" --lpf "$lpf" \
    --pre-pack tests/pincheck/clock_inputs.py --post-route tests/pincheck/reference_route.py \
    --report "$build/report.json" -l "$build/pnr.log" -q
