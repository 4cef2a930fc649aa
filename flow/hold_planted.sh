#!/bin/sh
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=$root/build/hold/planted
cases=$root/tests/cases/hold
library=$(yosys-config --datdir)/ecp5
rm -rf "$out"
mkdir -p "$out"
misses=0

verdict() {
    reason=$(grep -o -E 'unparsed line|ends before its last parenthesis|missing file|no routed delay|has no timed register path|^  [a-z-]+ +-[0-9.]+ ns' "$2" |
        head -n 1 | sed -E 's/^  ([a-z-]+) .*/negative \1/')
    echo "exit $1${reason:+, $reason}"
}

expect() {
    if [ "$2" = "$3" ]; then
        echo "  ok    $1: $3"
    else
        echo "  MISS  $1: $3, expected $2"
        misses=$((misses + 1))
    fi
}

# CONSTRAINTS
# The I/O case takes its pins, standards and clock frequencies from the design's own file.
grep -E '^(BANK|SYSCONFIG)' constraints/downpour.lpf > "$out/io_hold.lpf"
grep -E '"(ref_clk|board_reset_n|sdram_[a-z_]+(\[[0-9]+\])?|eth0_(txc|tx_ctl|txd\[[0-9]\]|rxc|rx_ctl|rxd\[[0-9]\])|mdm_(tx|rx)_clk|mdm_(tx|rx)_lane\[[0-9]\]|line_tdata\[[0-3]\])"' \
    constraints/downpour.lpf >> "$out/io_hold.lpf"

# SYNTHESIS
yosys -q -l "$out/same_clock.synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog -sv $cases/same_clock.sv; synth_ecp5 -nowidelut -top same_clock -json $out/same_clock.json"
yosys -q -l "$out/late_capture.synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog -sv $cases/delayed_clock.sv; chparam -set CAPTURE_DELAYED 1 delayed_clock; synth_ecp5 -nowidelut -top delayed_clock -json $out/late_capture.json"
yosys -q -l "$out/early_capture.synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog -sv $cases/delayed_clock.sv; chparam -set CAPTURE_DELAYED 0 delayed_clock; synth_ecp5 -nowidelut -top delayed_clock -json $out/early_capture.json"
yosys -q -l "$out/io_hold.synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $library/cells_bb.v rtl/top/reset_sync.sv rtl/top/clock_monitor.sv rtl/top/edge_clock_start.sv rtl/top/clock_reset.sv rtl/top/sdram_pads.sv rtl/top/rgmii_pads.sv rtl/top/mdm_tx_phy.sv rtl/top/mdm_rx_phy.sv $cases/io_hold.sv --top io_hold; synth_ecp5 -nowidelut -top io_hold -json $out/io_hold.json"

# PLACE AND ROUTE
for case in same_clock late_capture early_capture io_hold; do
    lpf=$cases/planted.lpf
    [ $case = io_hold ] && lpf=$out/io_hold.lpf
    mkdir -p "$out/$case"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$case.json" --lpf "$lpf" --placer static --seed 1 \
        --write "$out/$case/routed-1.json" --sdf "$out/$case/top-1.sdf" --report "$out/$case/report-1.json" \
        -l "$out/$case/pnr-1.log" -q
    echo $? > "$out/$case/status-1"
done

# NEXTPNR VERDICTS
# A hold line appears only when nextpnr counts a violation.
echo "nextpnr"
for case in same_clock late_capture early_capture io_hold; do
    count=$(grep -o '[0-9]* Hold/min time violations' "$out/$case/pnr-1.log" | cut -d' ' -f1)
    expect "$case hold violations" "$(sed -n "s/^$case //p" "$cases/expected_nextpnr.txt")" "${count:-none}, exit $(cat "$out/$case/status-1")"
done

# HOLD CHECK
echo "flow/hold_check.py"
for case in same_clock late_capture early_capture io_hold; do
    classes=same-clock,derived-clock
    [ $case = same_clock ] && classes=same-clock
    [ $case = io_hold ] && classes=same-clock,gearbox,io-sdr,io-ddr
    python3 flow/hold_check.py --classes $classes "$out/$case" 1 > "$out/$case/hold.txt" 2>&1
    expect "$case" "$(sed -n "s/^$case //p" "$cases/expected_check.txt")" "$(verdict $? "$out/$case/hold.txt")"
done

# BAD INPUTS
mkdir -p "$out/truncated" "$out/missing"
cp "$out/io_hold/routed-1.json" "$out/io_hold/report-1.json" "$out/truncated/"
head -c $(($(wc -c < "$out/io_hold/top-1.sdf") * 2 / 3)) "$out/io_hold/top-1.sdf" > "$out/truncated/top-1.sdf"
cp "$out/io_hold/routed-1.json" "$out/io_hold/top-1.sdf" "$out/missing/"
mkdir -p "$out/dropped"
cp "$out/io_hold/routed-1.json" "$out/io_hold/report-1.json" "$out/dropped/"
sed '0,/INTERCONNECT .*TXDATA0 /{/INTERCONNECT .*TXDATA0 /d}' "$out/io_hold/top-1.sdf" > "$out/dropped/top-1.sdf"
mkdir -p "$out/unknown_clock"
cp "$out/io_hold/routed-1.json" "$out/io_hold/top-1.sdf" "$out/unknown_clock/"
python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['fmax']['unknown_clock'] = report['fmax'][next(iter(report['fmax']))]; json.dump(report, open(sys.argv[2], 'w'))" \
    "$out/io_hold/report-1.json" "$out/unknown_clock/report-1.json"
for case in truncated missing dropped unknown_clock; do
    python3 flow/hold_check.py "$out/$case" 1 > "$out/$case/hold.txt" 2>&1
    expect "$case" "$(sed -n "s/^$case //p" "$cases/expected_check.txt")" "$(verdict $? "$out/$case/hold.txt")"
done

echo "$misses misses"
[ $misses -eq 0 ]
