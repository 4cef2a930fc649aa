#!/bin/sh
# Usage: flow/ooc_recovery.sh [top, recovery_channel by default] [speed grade 6, 7 or 8] [seed]
# REGION=tracker keeps the channel's frame tracker in one placement region.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-recovery_channel}
speed=${2:-8}
seed=${3:-1}
out=$root/build/recovery/$top
mkdir -p "$out"

sources="recovery_pkg.sv nco.sv elastic_buffer.sv read_history.sv frame_tracker.sv filter_engine.sv recovery_channel.sv"
files=""
for name in $sources; do
    files="$files $root/rtl/recovery/$name"
done

# Synthesis, repeated only when a source is newer than the netlist
netlist=$out/$top.json
if [ ! -f "$netlist" ] || [ -n "$(find $files -newer "$netlist")" ]; then
    yosys -q -l "$out/synth.log" \
        -p "read_slang $files --top $top" \
        -p "synth_ecp5 -top $top -json $netlist" \
        -p "tee -q -o $out/synth_stat.txt stat"
fi

# Floorplan on request: the frame tracker in one region of 24 x 24 tiles
place=""
run=speed${speed}_seed$seed
if [ "$top" = recovery_channel ] && [ "${REGION:-}" = tracker ]; then
    run=${run}_region
    cat > "$out/regions.py" <<'PY'
ctx.createRectangularRegion("tracker", 52, 36, 75, 59)
for name, cell in ctx.cells:
    if name.startswith("tracker."):
        ctx.constrainCellToRegion(name, "tracker")
PY
    place="--pre-place $out/regions.py"
fi

# Place and route out of context, with no report left from an earlier run
rm -f "$out/pnr_$run.json"
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
    --out-of-context --freq 100 $place \
    --json "$netlist" \
    --report "$out/pnr_$run.json" \
    --log "$out/pnr_$run.log" -q || true

# Summary, failing on a missing figure or a clock below 100 MHz
python3 - "$out/pnr_$run.json" "$out/synth_stat.txt" "$speed" "$seed" <<'PY'
import json, re, sys
report = json.load(open(sys.argv[1]))
stat = open(sys.argv[2]).read()
speed = sys.argv[3]
seed = sys.argv[4]
used = report["utilization"]
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
    if cell not in used:
        sys.exit(f"utilization has no {cell}")
    print(f"{cell:14s} {used[cell]['used']:7d} of {used[cell]['available']}")
for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"):
    found = re.search(rf"(\d+)\s+{cell}\b", stat)
    print(f"{cell + ' (synth)':22s} {int(found.group(1)) if found else 0:7d}")
clocks = report["fmax"]
if not clocks:
    sys.exit("no clock in the timing report")
for path in report.get("critical_paths", [])[:1]:
    steps = path["path"]
    logic = sum(step["delay"] for step in steps if step["type"] != "routing")
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    print(f"critical path {steps[0]['from']['cell'][:70]}")
    print(f"           -> {steps[-1]['to']['cell'][:70]}")
    print(f"           {logic:.2f} ns logic, {routing:.2f} ns routing, {len(steps)} steps")
worst = min(figures["achieved"] for figures in clocks.values())
for name, figures in clocks.items():
    print(f"fmax {name} speed {speed} seed {seed}: {figures['achieved']:.1f} MHz")
if worst < 100.0:
    sys.exit(f"fmax {worst:.1f} MHz is below 100 MHz")
PY
