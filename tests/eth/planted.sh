#!/bin/bash
# Plants one fault at a time in a copy of a MAC unit; the named test must fail on each.
set -u
cd "$(dirname "$0")/../.."

build=build/eth_tests/planted
mkdir -p "$build"
results=$build/results.txt
: > "$results"

files=$(cat tests/eth/mac_files.txt)

# plant NAME TEST FILE SED
plant() {
  local name=$1 test=$2 target=$3 expression=$4
  local dir=$build/$name
  mkdir -p "$dir"
  local copy=$dir/$(basename "$target")
  sed "$expression" "$target" > "$copy"
  if cmp -s "$target" "$copy"; then
    echo "FAIL $name: the planted fault no longer applies to $target" | tee -a "$results"
    return
  fi
  local list=""
  for file in $files; do
    if [ "$file" = "$target" ]; then list="$list $copy"; else list="$list $file"; fi
  done
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j 8 \
       --top-module tb_mac -Mdir "$dir/obj" $list > "$dir/build.log" 2>&1; then
    echo "FAIL $name: not built, see $dir/build.log" | tee -a "$results"
    return
  fi
  timeout 600 "$dir/obj/Vtb_mac" +test=$test > "$dir/run.log" 2>&1
  if grep -q "^FAIL" "$dir/run.log"; then
    echo "PASS $name: caught ($(grep -m 1 '^FAIL' "$dir/run.log" | cut -c 1-110))" | tee -a "$results"
  else
    echo "FAIL $name: the planted fault was not caught, see $dir/run.log" | tee -a "$results"
  fi
}

plant class_3_threshold_low class_drop rtl/eth/mac_receiver.sv "s/3'd3: return 11'd1146;/3'd3: return 11'd1098;/"
plant pcp_wrong_bits receive rtl/eth/mac_receiver.sv "s/{byte14_pcp, byte14_low} <= {rx_byte\[7:5\], rx_byte\[3:0\]}/{byte14_pcp, byte14_low} <= {rx_byte[6:4], rx_byte[3:0]}/"
plant gap_of_ten transmit rtl/eth/mac_transmitter.sv "s/if (count == 4'd15) state <= IDLE;/if (count == 4'd13) state <= IDLE;/"
plant fcs_byte_order transmit rtl/eth/mac_transmitter.sv "s/~crc\[8 \* count\[1:0\] +: 8\]/~crc[8 * (3 - count[1:0]) +: 8]/"
plant receive_count_valid_kept core_reset_counts rtl/eth/mac_receiver.sv "s/count_valid <= 1'b0;//"
plant transmit_count_valid_kept core_reset_counts rtl/eth/mac_transmitter.sv "s/count_valid <= 1'b0;//"

failed=$(grep -c '^FAIL' "$results")
echo "$(grep -c '^PASS' "$results") caught, $failed not"
[ "$failed" -eq 0 ]
