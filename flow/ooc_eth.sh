#!/bin/sh
# Usage: flow/ooc_eth.sh [speed grade, 8 by default] [seed, 1 by default]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
speed=${1:-8}
seed=${2:-1}
out=$root/build/eth/ooc
mkdir -p "$out"
rm -f "$out"/*.speed"$speed".json "$out"/*.stat.txt "$out"/lint_*.rc

files="$root/rtl/common/sync_bits.sv $root/rtl/common/async_fifo.sv"
for name in eth_pkg frame_fifo mac_receiver mac_transmitter mdio_master; do
    files="$files $root/rtl/eth/$name.sv"
done

# Lint
for unit in mac_receiver mac_transmitter mdio_master; do
    if verilator --lint-only -Wall --top-module $unit $files \
        > "$out/lint_$unit.log" 2>&1; then echo 0; else echo 1; fi > "$out/lint_$unit.rc"
done

# The PHY clocks run at 125 MHz and the core at 75 MHz, each with a third of margin.
cat > "$out/clocks.py" <<'PY'
for net, mhz in (("rx_clk", 167.0), ("tx_clk", 167.0), ("core_clk", 100.0)):
    if net in ctx.nets:
        ctx.addClock(net, mhz)
PY

for unit in mdio_master mac_transmitter mac_receiver; do
    # Synthesis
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
done

# Summary, failing when a figure is missing or a clock misses its target
python3 - "$out" "$speed" <<'PY'
import json, re, sys
out, speed = sys.argv[1], sys.argv[2]
targets = {"mdio_master": {"core_clk": 100.0},
           "mac_transmitter": {"core_clk": 100.0, "tx_clk": 167.0},
           "mac_receiver": {"core_clk": 100.0, "rx_clk": 167.0}}
failed = []
print(f"{'unit':16s} {'LUT4':>6s} {'DPR16X4':>7s} {'FF':>6s} {'DP16KD':>6s}  fmax (MHz)")
for unit, clocks in targets.items():
    report = json.load(open(f"{out}/{unit}.speed{speed}.json"))
    stat = open(f"{out}/{unit}.stat.txt").read()
    luts = re.findall(r"(\d+)\s+LUT4\b", stat)
    if not luts:
        sys.exit(f"{unit}: synthesis statistics have no LUT4 count")
    rams = re.findall(r"(\d+)\s+TRELLIS_DPR16X4\b", stat)
    used = report["utilization"]
    cells = [used[c]["used"] if c in used else sys.exit(f"{unit}: no {c} in utilization")
             for c in ("TRELLIS_FF", "DP16KD")]
    fmax = report["fmax"]
    if set(fmax) != set(clocks):
        sys.exit(f"{unit}: timing report has clocks {sorted(fmax)}, expected {sorted(clocks)}")
    figures = []
    for clock, target in clocks.items():
        achieved = fmax[clock]["achieved"]
        if achieved < target:
            failed.append(f"{unit}: {clock} {achieved:.1f} MHz below {target:.0f} MHz")
        figures.append(f"{clock} {achieved:.1f}")
    print(f"{unit:16s} {int(luts[-1]):6d} {int(rams[-1]) if rams else 0:7d} {cells[0]:6d} {cells[1]:6d}  "
          + ", ".join(figures))
for unit in targets:
    log = open(f"{out}/lint_{unit}.log").read()
    if open(f"{out}/lint_{unit}.rc").read().strip() != "0" or "%Warning" in log or "%Error" in log:
        failed.append(f"lint of {unit}: see {out}/lint_{unit}.log")
for line in failed:
    print("FAIL " + line)
if failed:
    sys.exit(1)
PY
