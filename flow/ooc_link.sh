#!/bin/sh
# Usage: flow/ooc_link.sh [speed grade, 8 by default] [seed, 1 by default]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
speed=${1:-8}
seed=${2:-1}
out=$root/build/link/ooc
mkdir -p "$out"

common="downpour_pkg.sv sync_bits.sv async_fifo.sv toggle_sync.sv enc8b10b.sv dec8b10b.sv"
link="link_lane_rx.sv mdm_link_tx.sv mdm_link_rx.sv link_control.sv"
files=""
for name in $common; do files="$files $root/rtl/common/$name"; done
for name in $link; do files="$files $root/rtl/link/$name"; done

# Targets leave a third over the clocks: 62.5 MHz word clocks, 75 MHz core.
cat > "$out/clocks.py" <<'PY'
targets = {"core_clk": 100.0, "tx_word_clk": 83.4, "rx_word_clk": 83.4}
for name, mhz in targets.items():
    if name in ctx.nets:
        ctx.addClock(name, mhz)
PY

for unit in mdm_link_tx mdm_link_rx link_control; do
    # Synthesis
    yosys -q -l "$out/$unit.synth.log" \
        -p "read_slang $files --top $unit" \
        -p "synth_ecp5 -top $unit -json $out/$unit.json" \
        -p "tee -q -o $out/$unit.stat.txt stat"

    # Place and route out of context
    nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
        --out-of-context --pre-pack "$out/clocks.py" \
        --json "$out/$unit.json" \
        --report "$out/$unit.speed$speed.json" \
        --log "$out/$unit.speed$speed.log" -q
done

# Summary, failing when a figure is missing or a clock misses its target
python3 - "$out" "$speed" <<'PY'
import json, re, sys
out, speed = sys.argv[1], sys.argv[2]
targets = {"core_clk": 100.0, "tx_word_clk": 83.4, "rx_word_clk": 83.4}
failed = []
print(f"{'unit':14s} {'LUT4':>6s} {'COMB':>6s} {'FF':>6s} {'DP16KD':>6s} {'RAMW':>5s}  fmax (MHz)")
for unit in ("mdm_link_tx", "mdm_link_rx", "link_control"):
    report = json.load(open(f"{out}/{unit}.speed{speed}.json"))
    stat = open(f"{out}/{unit}.stat.txt").read()
    luts = re.search(r"(\d+)\s+LUT4\b", stat)
    if not luts:
        sys.exit(f"{unit}: synthesis statistics have no LUT4 count")
    used = report["utilization"]
    cells = [used[c]["used"] if c in used else sys.exit(f"{unit}: no {c} in utilization")
             for c in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")]
    clocks = report["fmax"]
    if not clocks:
        sys.exit(f"{unit}: no clock in the timing report")
    figures = []
    for name, figure in sorted(clocks.items()):
        achieved = figure["achieved"]
        target = targets.get(name)
        if target is None:
            failed.append(f"{unit}: unexpected clock {name}")
        elif achieved < target:
            failed.append(f"{unit}: {name} {achieved:.1f} MHz below {target} MHz")
        figures.append(f"{name} {achieved:.1f}")
    print(f"{unit:14s} {int(luts.group(1)):6d} {cells[0]:6d} {cells[1]:6d} {cells[2]:6d} {cells[3]:5d}  " + ", ".join(figures))
for line in failed:
    print("FAIL " + line)
if failed:
    sys.exit(1)
PY
