#!/bin/sh
# Usage: flow/ooc_host.sh [speed grade, 8 by default] [seed, 1 by default]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
speed=${1:-8}
seed=${2:-1}
out=$root/build/host/ooc
mkdir -p "$out"
rm -f "$out"/*.speed"$speed".json "$out"/*.stat.txt "$out"/lint*.rc

files="$root/rtl/common/downpour_pkg.sv $root/rtl/common/sync_bits.sv $root/rtl/circuit/circuit_ram.sv"
for name in list_guard profile_handshake spi_slave list_shadow register_bank host_unit; do
    files="$files $root/rtl/host/$name.sv"
done

# Lint, both table sizes, and the counter stream parts the other units use
for profiles in 8 10; do
    if verilator --lint-only -Wall -GPROFILE_COUNT=$profiles --top-module host_unit $files \
        > "$out/lint$profiles.log" 2>&1; then echo 0; else echo 1; fi > "$out/lint$profiles.rc"
done
for part in event_collector counter_merge; do
    if verilator --lint-only -Wall -GN=5 --top-module $part "$root/rtl/host/$part.sv" \
        > "$out/lint_$part.log" 2>&1; then echo 0; else echo 1; fi > "$out/lint_$part.rc"
done

# The core runs at 75 MHz, and the unit must leave a third of margin.
cat > "$out/clocks.py" <<'PY'
if "clk" in ctx.nets:
    ctx.addClock("clk", 100.0)
PY

for unit in profile_handshake spi_slave register_bank host_unit; do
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

# Summary, failing when a figure is missing or the clock misses its target
python3 - "$out" "$speed" <<'PY'
import json, re, sys
out, speed = sys.argv[1], sys.argv[2]
failed = []
print(f"{'unit':18s} {'LUT4':>6s} {'FF':>6s} {'DP16KD':>6s}  fmax (MHz)")
for unit in ("profile_handshake", "spi_slave", "register_bank", "host_unit"):
    report = json.load(open(f"{out}/{unit}.speed{speed}.json"))
    stat = open(f"{out}/{unit}.stat.txt").read()
    luts = re.findall(r"(\d+)\s+LUT4\b", stat)
    if not luts:
        sys.exit(f"{unit}: synthesis statistics have no LUT4 count")
    used = report["utilization"]
    cells = [used[c]["used"] if c in used else sys.exit(f"{unit}: no {c} in utilization")
             for c in ("TRELLIS_FF", "DP16KD")]
    clocks = report["fmax"]
    if set(clocks) != {"clk"}:
        sys.exit(f"{unit}: timing report has clocks {sorted(clocks)}, expected clk alone")
    achieved = clocks["clk"]["achieved"]
    if achieved < 100.0:
        failed.append(f"{unit}: clk {achieved:.1f} MHz below 100 MHz")
    print(f"{unit:18s} {int(luts[-1]):6d} {cells[0]:6d} {cells[1]:6d}  {achieved:.1f}")
for name in ("8", "10", "_event_collector", "_counter_merge"):
    log = open(f"{out}/lint{name}.log").read()
    if open(f"{out}/lint{name}.rc").read().strip() != "0" or "%Warning" in log or "%Error" in log:
        failed.append(f"lint{name}: see {out}/lint{name}.log")
for line in failed:
    print("FAIL " + line)
if failed:
    sys.exit(1)
PY
