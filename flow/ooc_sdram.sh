#!/bin/sh
# Usage: flow/ooc_sdram.sh [speed grade, 8 by default] [seed, 1 by default] [unit: sdram_controller or ethernet_core]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
speed=${1:-8}
seed=${2:-1}
unit=${3:-sdram_controller}
out=$root/build/sdram/ooc
mkdir -p "$out"
rm -f "$out/$unit".speed"$speed".json "$out/$unit".stat.txt "$out/$unit".lint.rc

case $unit in
sdram_controller)
    files=$root/rtl/queue/sdram_controller.sv
    ;;
ethernet_core)
    files="$root/rtl/common/downpour_pkg.sv $root/rtl/eth/eth_pkg.sv $root/rtl/queue/queue_pkg.sv"
    for name in common/sync_bits common/toggle_sync common/async_fifo common/stream_register eth/frame_fifo eth/mac_receiver \
        eth/mac_transmitter eth/mdio_master queue/gfp_delineator queue/gfp_encapsulator queue/prefetch_fifo \
        queue/queue_counters queue/queue_manager queue/queue_unit queue/sdram_controller host/counter_merge \
        top/ethernet_core; do
        files="$files $root/rtl/$name.sv"
    done
    ;;
*)
    echo "unknown unit $unit" >&2
    exit 2
    ;;
esac

# Lint
if verilator --lint-only -Wall --top-module "$unit" $files > "$out/$unit.lint.log" 2>&1; then
    echo 0
else
    echo 1
fi > "$out/$unit.lint.rc"

# Every clock gets a third of margin: mem_clk 100 MHz, core_clk 75 MHz, the RGMII clocks 125 MHz.
cat > "$out/clocks.py" <<'PY'
targets = {"clk": 133.0, "mem_clk": 133.0, "core_clk": 100.0,
           "eth_tx_clk": 167.0, "eth_rx_clk[0]": 167.0, "eth_rx_clk[1]": 167.0}
for name, mhz in targets.items():
    if name in ctx.nets:
        ctx.addClock(name, mhz)
PY

# Synthesis, without wide LUTs as in the whole design
yosys -q -l "$out/$unit.synth.log" \
    -p "read_slang $files --top $unit" \
    -p "synth_ecp5 -nowidelut -top $unit -json $out/$unit.json" \
    -p "tee -q -o $out/$unit.stat.txt stat"

# Place and route out of context
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
    --out-of-context --pre-pack "$out/clocks.py" \
    --json "$out/$unit.json" \
    --report "$out/$unit.speed$speed.json" \
    --log "$out/$unit.speed$speed.log" -q

# Summary, failing when a figure is missing or a clock misses its target
python3 - "$out" "$speed" "$unit" <<'PY'
import json, re, sys
out, speed, unit = sys.argv[1:]
expected = {"sdram_controller": {"clk": 133.0},
            "ethernet_core": {"mem_clk": 133.0, "core_clk": 100.0, "eth_tx_clk": 167.0,
                              "eth_rx_clk[0]": 167.0, "eth_rx_clk[1]": 167.0}}[unit]
failed = []
report = json.load(open(f"{out}/{unit}.speed{speed}.json"))
stat = open(f"{out}/{unit}.stat.txt").read()
counts = []
for cell in ("LUT4", "CCU2C"):
    found = re.findall(rf"(\d+)\s+{cell}\b", stat)
    if not found:
        sys.exit(f"synthesis statistics have no {cell} count")
    counts.append(int(found[-1]))
used = report["utilization"]
for cell in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_FF", "DP16KD"):
    if cell not in used:
        sys.exit(f"no {cell} in utilization")
clocks = report["fmax"]
if set(clocks) != set(expected):
    sys.exit(f"timing report has clocks {sorted(clocks)}, expected {sorted(expected)}")
print(f"{unit}: {counts[0]} LUT4, {counts[1]} CCU2C, {used['TRELLIS_COMB']['used']} COMB, "
      f"{used['TRELLIS_RAMW']['used']} RAMW, {used['TRELLIS_FF']['used']} FF, {used['DP16KD']['used']} DP16KD")
for name, target in expected.items():
    achieved = clocks[name]["achieved"]
    print(f"  {name:14s} {achieved:6.1f} MHz against {target:.0f}")
    if achieved < target:
        failed.append(f"{name} {achieved:.1f} MHz below {target:.0f} MHz")
log = open(f"{out}/{unit}.lint.log").read()
if open(f"{out}/{unit}.lint.rc").read().strip() != "0" or "%Warning" in log or "%Error" in log:
    failed.append(f"lint: see {out}/{unit}.lint.log")
for line in failed:
    print("FAIL " + line)
if failed:
    sys.exit(1)
PY
