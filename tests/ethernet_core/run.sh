#!/bin/bash
# Ethernet core bench in Verilator: run.sh [TEST...]. "bare_pins" must fail, because the part model
# then sits on the SDRAM pins without the pad and board delays and the read capture misses.
set -u
cd "$(dirname "$0")/../.."

build=build/eth_debug/core
mkdir -p "$build"
results=$build/results.txt
: > "$results"

library=$(yosys-config --datdir)/ecp5
files=(tests/models/tb_clock.sv tests/models/tb_cells.sv tests/models/eth_traffic.sv tests/models/rgmii_phy.sv
       tests/models/sdram_model.sv tests/models/ecp5/IDDRX1F.v tests/models/ecp5/ODDRX1F.v tests/models/ecp5/DELAYG.v
       "$library/cells_sim.v" "$library/cells_ff.vh"
       rtl/common/sync_bits.sv rtl/common/toggle_sync.sv rtl/common/async_fifo.sv rtl/common/stream_register.sv
       rtl/host/counter_merge.sv rtl/eth/eth_pkg.sv rtl/eth/frame_fifo.sv rtl/eth/mac_receiver.sv
       rtl/eth/mac_transmitter.sv rtl/eth/mdio_master.sv rtl/queue/queue_pkg.sv
       $(ls rtl/queue/*.sv | grep -v queue_pkg) rtl/top/rgmii_pads.sv rtl/top/sdram_pads.sv rtl/top/ethernet_core.sv
       tests/top_eth/sdram_traces.sv tests/ethernet_core/tb_ethernet_core.sv)

start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs \
     --x-initial unique -O2 -j 8 -DNO_INCLUDES -I"$library" --top-module tb_ethernet_core \
     -Mdir "$build/obj" "${files[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL tb_ethernet_core: not built, see $build/build.log" | tee -a "$results"
  grep -m 10 '%Error' "$build/build.log"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

# name|plusargs
tests=("profile0|+traffic_us=150 +lossless"
       "full_rate|+traffic_us=100 +mapper_percent=100"
       "bare_pins|+traffic_us=40 +lossless +sdram_out_ns=0 +sdram_back_ns=0"
       "rings_ready|+rings_check +traffic_us=40 +lossless")
only=" ${*:-profile0 full_rate bare_pins rings_ready} "
ran=()

for entry in "${tests[@]}"; do
  name=${entry%%|*}
  [[ "$only" == *" $name "* ]] || continue
  ran+=("$build/$name.log")
  (
    log=$build/$name.log
    begin=$SECONDS
    # shellcheck disable=SC2086
    timeout 900 "$build/obj/Vtb_ethernet_core" ${entry#*|} > "$log" 2>&1
    passed=0
    tail -n 30 "$log" | grep -q '^PASS tb_ethernet_core' && passed=1
    if [ "$name" = bare_pins ]; then
      if [ $passed -eq 0 ] && grep -q "^FAIL tb_ethernet_core: port 0: 0 of" "$log"; then
        echo "PASS ethernet_core $name fails as it must ($((SECONDS - begin)) s)" | tee -a "$results"
      else
        echo "FAIL ethernet_core $name was not caught, see $log" | tee -a "$results"
      fi
    elif [ $passed -eq 1 ]; then
      echo "PASS ethernet_core $name ($((SECONDS - begin)) s)" | tee -a "$results"
    else
      echo "FAIL ethernet_core $name: see $log" | tee -a "$results"
    fi
  ) &
done
wait

[ ${#ran[@]} -gt 0 ] && grep -E '^(FAIL|port|[0-9]+ words)' "${ran[@]}" | head -40
failed=$(grep -c '^FAIL' "$results")
echo "$(grep -c '^PASS' "$results") passed, $failed failed"
[ "$failed" -eq 0 ] && [ -s "$results" ]
