#!/bin/sh
# Smoke case and four-state check on the RTL and on the synthesized netlist: run.sh [rtl] [planted] [pins] [netlist]
set -eu
cd "$(dirname "$0")/../.."

build=build/netlist
library=$(yosys-config --datdir)/ecp5
files=$(tr '\n' ' ' < flow/design_files.txt)
runs=${*:-rtl planted pins netlist}
mkdir -p "$build"
: > "$build/results.txt"

# The Yosys library has no simulation model of the PLL, clock and DDR cells, so ours stand in for them.
cells="tests/models/ecp5/*.v $library/cells_sim.v $library/cells_ff.vh $library/cells_io.vh"
bench="tests/top_smoke/top_smoke_tb.sv tests/netlist/four_state_check.sv"

verdict() {
    echo "$1 $2" | tee -a "$build/results.txt"
}

# Passes when the smoke bench and the four-state check both pass, or, with "planted", when the check fails.
simulate() {
    name=$1
    image=$2
    expect=$3
    shift 3
    start=$(date +%s)
    if ! vvp -n "$build/$image.vvp" "$@" > "$build/$name.log" 2>&1; then
        verdict FAIL "$name: vvp exited with an error, see $build/$name.log"
        return
    fi
    seconds=$(( $(date +%s) - start ))
    grep -E '^(smoke|four-state):' "$build/$name.log" | head -n 20
    smoke=$(grep -c '^smoke: PASS' "$build/$name.log" || true)
    four_state=$(grep -c '^four-state: PASS' "$build/$name.log" || true)
    failures=$(grep -c 'FAIL' "$build/$name.log" || true)
    if [ "$expect" = pass ] && [ "$smoke" = 1 ] && [ "$four_state" = 1 ] && [ "$failures" = 0 ]; then
        verdict PASS "$name in $seconds s"
    elif [ "$expect" = caught ] && grep -q '^four-state: FAIL host_irq_n is x' "$build/$name.log" \
         && grep -Eq '^four-state: FAIL [0-9]+ unknown' "$build/$name.log"; then
        verdict PASS "$name: the planted x on host_irq_n was caught in $seconds s"
    else
        verdict FAIL "$name: see $build/$name.log"
    fi
}

# RTL
if echo "$runs" | grep -Eq 'rtl|planted'; then
    iverilog -g2012 -DNO_INCLUDES -o "$build/rtl.vvp" -I "$library" -s top_smoke_tb -s four_state_check \
        $bench $cells $files
fi
case "$runs" in *rtl*) simulate rtl rtl pass ;; esac
case "$runs" in *planted*) simulate planted rtl caught +force_x=10000 ;; esac

# The netlist mode on the RTL, so that a netlist failure is not one of the bench.
case "$runs" in *pins*)
    iverilog -g2012 -DNO_INCLUDES -DNETLIST -o "$build/pins.vvp" -I "$library" -s top_smoke_tb -s four_state_check \
        $bench tests/models/tb_spi_host.sv $cells $files
    simulate pins pins pass
    ;;
esac

# NETLIST
case "$runs" in *netlist*)
    start=$(date +%s)
    BUILD=$build flow/stage.sh netlist-synth "$build/top_netlist.v" "$files" \
        yosys -q -l "$build/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang -v $library/cells_bb.v $files --top downpour_top; synth_ecp5 -nowidelut -top downpour_top; write_verilog -noattr $build/top_netlist.v"
    echo "synthesis: $(( $(date +%s) - start )) s"

    # The four-state check must name every output bit of the netlist.
    bits=$(python3 - "$build/top_netlist.v" <<'EOF'
import re, sys
header = open(sys.argv[1]).read().split(");", 1)[1].split("endmodule", 1)[0]
total = 0
for match in re.finditer(r"^\s*(output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+;", header, re.M):
    total += abs(int(match.group(2) or 0) - int(match.group(3) or 0)) + 1
print(total)
EOF
)
    if [ "$bits" != 112 ]; then
        verdict FAIL "netlist has $bits output and inout bits, the four-state check names 112"
    fi

    start=$(date +%s)
    # synth_ecp5 leaves the MDIO and MISO tristates as generic buffers, which Yosys models in simcells.v.
    iverilog -g2012 -DNO_INCLUDES -DNETLIST -o "$build/netlist.vvp" -I "$library" -s top_smoke_tb -s four_state_check \
        $bench tests/models/tb_spi_host.sv $cells "$(yosys-config --datdir)/simcells.v" "$build/top_netlist.v"
    echo "netlist compile: $(( $(date +%s) - start )) s"
    simulate netlist netlist pass
    ;;
esac

failed=$(grep -c '^FAIL' "$build/results.txt" || true)
echo "$(grep -c '^PASS' "$build/results.txt" || true) passed, $failed failed"
[ "$failed" = 0 ]
