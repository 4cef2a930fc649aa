#!/bin/sh
# Usage: flow/ooc_sdram.sh [speed grade, 8 by default] [seed, 1 by default]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
speed=${1:-8}
seed=${2:-1}
out=$root/build/sdram/ooc
mkdir -p "$out"
rm -f "$out"/*.speed"$speed".json "$out"/*.stat.txt "$out"/lint.rc

files=$root/rtl/queue/sdram_controller.sv

# Lint
if verilator --lint-only -Wall --top-module sdram_controller $files > "$out/lint.log" 2>&1; then
    echo 0
else
    echo 1
fi > "$out/lint.rc"

# mem_clk runs at 100 MHz, and the unit must leave a third of margin.
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 133.0)
PY

# Synthesis
yosys -q -l "$out/sdram_controller.synth.log" \
    -p "read_slang $files --top sdram_controller" \
    -p "synth_ecp5 -top sdram_controller -json $out/sdram_controller.json" \
    -p "tee -q -o $out/sdram_controller.stat.txt stat"

# Place and route out of context
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
    --out-of-context --pre-pack "$out/clocks.py" \
    --json "$out/sdram_controller.json" \
    --report "$out/sdram_controller.speed$speed.json" \
    --log "$out/sdram_controller.speed$speed.log" -q

# Summary, failing when a figure is missing or the clock misses its target
python3 - "$out" "$speed" <<'PY'
import json, re, sys
out, speed = sys.argv[1], sys.argv[2]
failed = []
report = json.load(open(f"{out}/sdram_controller.speed{speed}.json"))
stat = open(f"{out}/sdram_controller.stat.txt").read()
luts = re.findall(r"(\d+)\s+LUT4\b", stat)
if not luts:
    sys.exit("synthesis statistics have no LUT4 count")
used = report["utilization"]
for cell in ("TRELLIS_FF", "DP16KD"):
    if cell not in used:
        sys.exit(f"no {cell} in utilization")
clocks = report["fmax"]
if set(clocks) != {"clk"}:
    sys.exit(f"timing report has clocks {sorted(clocks)}, expected clk alone")
achieved = clocks["clk"]["achieved"]
if achieved < 133.0:
    failed.append(f"clk {achieved:.1f} MHz below 133 MHz")
print(f"{'unit':18s} {'LUT4':>6s} {'FF':>6s} {'DP16KD':>6s}  fmax (MHz)")
print(f"{'sdram_controller':18s} {int(luts[-1]):6d} {used['TRELLIS_FF']['used']:6d} {used['DP16KD']['used']:6d}  {achieved:.1f}")
log = open(f"{out}/lint.log").read()
if open(f"{out}/lint.rc").read().strip() != "0" or "%Warning" in log or "%Error" in log:
    failed.append(f"lint: see {out}/lint.log")
for line in failed:
    print("FAIL " + line)
if failed:
    sys.exit(1)
PY
