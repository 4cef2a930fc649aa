#!/bin/sh
# Usage: flow/ooc_circuit.sh [profiles, 8 by default] [speed grade, 8 by default] [seed, 1 by default]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
profiles=${1:-8}
speed=${2:-8}
seed=${3:-1}
out=$root/build/circuit/ooc
mkdir -p "$out"

files="$root/rtl/common/downpour_pkg.sv $root/rtl/common/sync_bits.sv $root/rtl/common/stream_register.sv"
for name in circuit_ram run_walker line_ingress mapper profile_table demapper; do
    files="$files $root/rtl/circuit/$name.sv"
done

# Every unit alone, the last three at the chosen number of profiles
run_unit() {
    unit=$1
    tag=$2
    parameters=$3
    yosys -q -l "$out/$tag.synth.log" \
        -p "read_slang $parameters $files --top $unit" \
        -p "synth_ecp5 -top $unit -json $out/$tag.json" \
        -p "tee -q -o $out/$tag.stat.txt stat"
    rm -f "$out/$tag.speed$speed.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
        --out-of-context --freq 100 \
        --json "$out/$tag.json" \
        --report "$out/$tag.speed$speed.json" \
        --log "$out/$tag.speed$speed.log" -q || true
}

run_unit line_ingress line_ingress ""
run_unit mapper mapper$profiles "-G PROFILE_COUNT=$profiles"
run_unit profile_table profile_table$profiles "-G PROFILE_COUNT=$profiles"
run_unit demapper demapper$profiles "-G PROFILE_COUNT=$profiles"

# Summary, failing when a figure is missing or a unit misses 100 MHz
python3 - "$out" "$profiles" "$speed" <<'PY'
import json, os, re, sys
out, profiles, speed = sys.argv[1:4]
failures = []
print(f"{'unit':18s} {'LUT4':>6s} {'FF':>6s} {'DP16KD':>6s} {'RAMW':>5s} {'fmax MHz':>9s}")
for tag in ("line_ingress", f"mapper{profiles}", f"profile_table{profiles}", f"demapper{profiles}"):
    report_path = os.path.join(out, f"{tag}.speed{speed}.json")
    stat_path = os.path.join(out, f"{tag}.stat.txt")
    if not os.path.exists(report_path) or not os.path.exists(stat_path):
        failures.append(f"{tag}: no report")
        continue
    report = json.load(open(report_path))
    clocks = [figures["achieved"] for figures in report.get("fmax", {}).values()]
    if not clocks:
        failures.append(f"{tag}: no clock in the timing report")
        continue
    used = report["utilization"]
    stat = open(stat_path).read()
    counts = {}
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D"):
        match = re.search(r"(\d+)\s+(?:cells\s+)?" + cell + r"\b", stat)
        counts[cell] = int(match.group(1)) if match else 0
    if counts["LUT4"] == 0:
        failures.append(f"{tag}: synthesis statistics have no LUT4 count")
    if used.get("MULT18X18D", {}).get("used", 0):
        failures.append(f"{tag}: uses a multiplier")
    fmax = min(clocks)
    print(f"{tag:18s} {counts['LUT4']:6d} {counts['TRELLIS_FF']:6d} {counts['DP16KD']:6d} "
          f"{counts['TRELLIS_DPR16X4']:5d} {fmax:9.1f}")
    if fmax < 100.0:
        failures.append(f"{tag}: fmax {fmax:.1f} MHz is below 100 MHz")
for failure in failures:
    print("FAIL", failure)
sys.exit(1 if failures else 0)
PY
