#!/bin/sh
# Usage: flow/ooc_queue.sh [speed grade, 8 by default] [seed, 1 by default]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
speed=${1:-8}
seed=${2:-1}
out=$root/build/queue/ooc
mkdir -p "$out"
rm -f "$out"/*.speed"$speed".json "$out"/*.stat.txt "$out"/lint.rc

files="$root/rtl/common/sync_bits.sv $root/rtl/common/async_fifo.sv $root/rtl/common/stream_register.sv"
for name in queue_pkg queue_counters prefetch_fifo gfp_encapsulator gfp_delineator queue_manager queue_unit; do
    files="$files $root/rtl/queue/$name.sv"
done

# Lint
if verilator --lint-only -Wall --top-module queue_unit $files > "$out/lint.log" 2>&1; then echo 0; else echo 1; fi \
    > "$out/lint.rc"

# core_clk runs at 75 MHz and mem_clk at 100 MHz, and each must leave a third of margin.
cat > "$out/clocks.py" <<'PY'
for name, mhz in (("core_clk", 100.0), ("mem_clk", 133.0), ("clk", 100.0)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
PY

for unit in gfp_encapsulator gfp_delineator queue_manager queue_unit; do
    # Synthesis, without wide LUTs as in the whole design
    yosys -q -l "$out/$unit.synth.log" \
        -p "read_slang $files --top $unit" \
        -p "synth_ecp5 -nowidelut -top $unit -json $out/$unit.json" \
        -p "tee -q -o $out/$unit.stat.txt stat"

    # Place and route out of context
    nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
        --out-of-context --timing-allow-fail --pre-pack "$out/clocks.py" \
        --json "$out/$unit.json" \
        --report "$out/$unit.speed$speed.json" \
        --log "$out/$unit.speed$speed.log" -q
done

# Summary, failing when a figure is missing or a clock misses its target
python3 - "$out" "$speed" <<'PY'
import json, re, sys
out, speed = sys.argv[1], sys.argv[2]
targets = {"core_clk": 100.0, "mem_clk": 133.0, "clk": 100.0}
expected = {"gfp_encapsulator": {"clk"}, "gfp_delineator": {"clk"},
            "queue_manager": {"core_clk", "mem_clk"}, "queue_unit": {"core_clk", "mem_clk"}}
failed = []
print(f"{'unit':18s} {'LUT4':>6s} {'CCU2C':>6s} {'COMB':>6s} {'RAMW':>6s} {'FF':>6s} {'DP16KD':>6s}  fmax (MHz)")
for unit, clocks in expected.items():
    report = json.load(open(f"{out}/{unit}.speed{speed}.json"))
    stat = open(f"{out}/{unit}.stat.txt").read()
    counts = []
    for cell in ("LUT4", "CCU2C"):
        found = re.findall(rf"(\d+)\s+{cell}\b", stat)
        if not found:
            sys.exit(f"{unit}: synthesis statistics have no {cell} count")
        counts.append(int(found[-1]))
    used = report["utilization"]
    cells = [used[c]["used"] if c in used else sys.exit(f"{unit}: no {c} in utilization")
             for c in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_FF", "DP16KD")]
    fmax = report["fmax"]
    if set(fmax) != clocks:
        sys.exit(f"{unit}: timing report has clocks {sorted(fmax)}, expected {sorted(clocks)}")
    figures = []
    for clock in sorted(clocks):
        achieved = fmax[clock]["achieved"]
        if achieved < targets[clock]:
            failed.append(f"{unit}: {clock} {achieved:.1f} MHz below {targets[clock]:.0f} MHz")
        figures.append(f"{clock} {achieved:.1f}")
    print(f"{unit:18s} {counts[0]:6d} {counts[1]:6d} {cells[0]:6d} {cells[1]:6d} {cells[2]:6d} {cells[3]:6d}  {', '.join(figures)}")
log = open(f"{out}/lint.log").read()
if open(f"{out}/lint.rc").read().strip() != "0" or "%Warning" in log or "%Error" in log:
    failed.append(f"lint: see {out}/lint.log")
for line in failed:
    print("FAIL " + line)
if failed:
    sys.exit(1)
PY
