#!/bin/sh
# Full-design place and route on one speed grade, four seeds side by side: flow/pnr.sh [grade]
set -eu
cd "$(dirname "$0")/.."
root=$(pwd)
grade=${1:-8}
# The first seed is the committed one: seed 3 met every clock on both runs with the floorplan
# (a1ac34d and fd7b3f4), where seeds 1 and 4 stalled in the router on both.
seeds=${SEEDS:-"3 2 1 4"}
build=$root/build/pnr
out=$build/grade$grade
library=$(yosys-config --datdir)/ecp5
files=$(tr '\n' ' ' < flow/design_files.txt)
mkdir -p "$out"

# SYNTHESIS
flow/stage.sh synth-flat "$build/top.json" "$files" \
    yosys -q -l "$build/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $library/cells_bb.v $files --top downpour_top; synth_ecp5 -nowidelut -top downpour_top -json $build/top.json; tee -q -o $build/top.stat stat"

# PLACE AND ROUTE
# No option that lets timing fail or leaves ports unconstrained; a seed that misses a clock exits 1.
# The static placer converges in 500 to 800 iterations on this design. Before the floorplan fixed the
# block RAM sites it kept a block RAM overlap on some seeds while its penalty grew, so a seed is still
# stopped at 2,000 iterations and reported as diverged. Every seed is stopped after PNR_MINUTES (60) of wall time and reported as
# stopped, so the run ends within that bound whatever the router does.
limit=$((${PNR_MINUTES:-60} * 60))
for seed in $seeds; do
    (
        set +e
        # A report left by an earlier run must not stand for this one.
        rm -f "$out/diverged-$seed" "$out/stopped-$seed" "$out/report-$seed.json" "$out/status-$seed" \
            "$out/placement-$seed.txt" "$out/placement-$seed.png" "$out/top-$seed.config" "$out/top-$seed.bit" \
            "$out/top-$seed.sdf" "$out/routed-$seed.json"
        PLACEMENT_OUT=$out/placement-$seed.txt FLOW_DIR=$root/flow \
        nextpnr-ecp5 --85k --package CABGA381 --speed "$grade" --json "$build/top.json" \
            --lpf constraints/downpour.lpf --placer static --seed "$seed" \
            --pre-place flow/floorplan.py --post-route flow/placement_dump.py \
            --report "$out/report-$seed.json" --sdf "$out/top-$seed.sdf" --write "$out/routed-$seed.json" \
            --textcfg "$out/top-$seed.config" -l "$out/pnr-$seed.log" -q &
        pid=$!
        start=$(date +%s)
        while kill -0 $pid 2>/dev/null; do
            sleep 20
            if [ "$(grep -c '^Info: iter=' "$out/pnr-$seed.log" 2>/dev/null)" -gt 2000 ]; then
                grep '^Info: overlap' "$out/pnr-$seed.log" | tail -n 1 > "$out/diverged-$seed"
                kill $pid
            elif [ $(($(date +%s) - start)) -gt $limit ]; then
                tail -n 1 "$out/pnr-$seed.log" > "$out/stopped-$seed"
                kill $pid
            fi
        done
        wait $pid
        echo $? > "$out/status-$seed"
    ) &
done
wait

# RESULTS
verdict=0
python3 flow/pnr_report.py "$out" $seeds > "$out/summary.txt" || verdict=1
cat "$out/summary.txt"
first=$(echo $seeds | cut -d' ' -f1)
if [ -f "$out/placement-$first.txt" ]; then
    python3 flow/placement_png.py "$out/placement-$first.txt" "$out/placement-$first.png"
fi
if [ "$(cat "$out/status-$first")" = 0 ]; then
    ecppack "$out/top-$first.config" "$out/top-$first.bit" || verdict=1
fi

# HOLD
# nextpnr's own hold report does not fire on ECP5 (note Hold timing), so hold is computed from the routed
# delays of every seed that finished routing.
routed=""
for seed in $seeds; do
    [ -f "$out/routed-$seed.json" ] && routed="$routed $seed"
done
if [ -n "$routed" ]; then
    python3 flow/hold_check.py "$out" $routed > "$out/hold.txt" || verdict=1
    cat "$out/hold.txt"
else
    echo "hold: no seed finished routing"
    verdict=1
fi

# WORST PATHS
# nextpnr reports one path per clock, so the worst endpoints of every clock are listed from the
# routed delays of each seed that finished routing.
for seed in $routed; do
    python3 flow/setup_paths.py "$out" "$seed" --grade "$grade" > "$out/setup-paths-$seed.txt" || verdict=1
    grep -E '^\$glbnet' "$out/setup-paths-$seed.txt" || true
done

# CLOCK CROSSINGS
# Every crossing of the committed seed against its bound, from the routed netlist and its SDF.
python3 flow/crossings.py "$out" "$first" > "$out/crossings-$first.txt" || verdict=1
tail -n 5 "$out/crossings-$first.txt"

# I/O BUDGETS
# nextpnr does not time the pins, so each interface is budgeted from the committed seed's routes.
python3 flow/io_budget.py "$out" "$first" --grade "$grade" > "$out/io-budget-$first.txt" || verdict=1
tail -n 26 "$out/io-budget-$first.txt"
exit $verdict
