#!/bin/sh
# Usage: flow/ooc_framer.sh [speed grade, 8 by default] [seed, 1 by default]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
speed=${1:-8}
seed=${2:-1}
out=$root/build/framer/ooc
mkdir -p "$out"
rm -f "$out/framer_bank.json" "$out/framer_bank.stat.txt" "$out/framer_bank.speed$speed.json"

files="$root/rtl/framer/framer_pkg.sv $root/rtl/framer/framer_decode.sv $root/rtl/framer/framer_hunter.sv $root/rtl/framer/framer_monitor.sv $root/rtl/framer/framer_bank.sv"

yosys -q -l "$out/framer_bank.synth.log" \
    -p "read_slang $files --top framer_bank" \
    -p "synth_ecp5 -nowidelut -top framer_bank -json $out/framer_bank.json" \
    -p "tee -q -o $out/framer_bank.stat.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
    --out-of-context --freq 100 \
    --json "$out/framer_bank.json" \
    --report "$out/framer_bank.speed$speed.json" \
    --log "$out/framer_bank.speed$speed.log" -q || true

# Summary, failing when a figure is missing or the bank misses 100 MHz
python3 - "$out" "$speed" <<'PY'
import json, os, re, sys
out, speed = sys.argv[1:3]
report_path = os.path.join(out, f"framer_bank.speed{speed}.json")
stat_path = os.path.join(out, "framer_bank.stat.txt")
failures = []
if not os.path.exists(report_path) or not os.path.exists(stat_path):
    print("FAIL framer_bank: no report")
    sys.exit(1)
report = json.load(open(report_path))
clocks = [figures["achieved"] for figures in report.get("fmax", {}).values()]
stat = open(stat_path).read()
counts = {}
for cell in ("LUT4", "TRELLIS_FF", "TRELLIS_DPR16X4", "CCU2C", "PFUMX", "DP16KD", "MULT18X18D"):
    match = re.search(r"(\d+)\s+(?:cells\s+)?" + cell + r"\b", stat)
    counts[cell] = int(match.group(1)) if match else 0
used = report.get("utilization", {})
comb = used.get("TRELLIS_COMB", {}).get("used", 0)
if counts["LUT4"] == 0:
    failures.append("synthesis statistics have no LUT4 count")
if comb == 0:
    failures.append("placement report has no TRELLIS_COMB figure")
if counts["DP16KD"] != 16 or counts["MULT18X18D"]:
    failures.append(f"{counts['DP16KD']} block RAMs where the search table takes 16, {counts['MULT18X18D']} multipliers")
if not clocks:
    failures.append("no clock in the timing report")
fmax = min(clocks) if clocks else 0.0
print(f"{'unit':12s} {'LUT4':>6s} {'DPR16X4':>8s} {'CCU2C':>6s} {'FF':>6s} {'DP16KD':>6s} {'COMB':>6s} {'fmax MHz':>9s}")
print(f"{'framer_bank':12s} {counts['LUT4']:6d} {counts['TRELLIS_DPR16X4']:8d} {counts['CCU2C']:6d} "
      f"{counts['TRELLIS_FF']:6d} {counts['DP16KD']:6d} {comb:6d} {fmax:9.1f}")
if clocks and fmax < 100.0:
    failures.append(f"fmax {fmax:.1f} MHz is below 100 MHz")
for failure in failures:
    print("FAIL framer_bank:", failure)
sys.exit(1 if failures else 0)
PY
