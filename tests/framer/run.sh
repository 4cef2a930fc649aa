#!/bin/bash
# Builds the framer bank testbench and runs it: tests/framer/run.sh [long | crc_loss | top | planted [NAME...] | bad]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${FRAMER_BUILD:-build/framer_tests}
mode=${1:-short}
[ $# -gt 0 ] && shift
only=" $* "
mkdir -p "$build"
results=$build/results-$mode.txt
: > "$results"

rtl="rtl/framer/framer_pkg.sv rtl/framer/framer_decode.sv rtl/framer/framer_hunter.sv rtl/framer/framer_monitor.sv
     rtl/framer/framer_bank.sv"
bench="tests/models/line_clock.sv tests/models/framed_line.sv tests/framer/imitating_source.sv tests/framer/e1_search_source.sv tests/framer/tb_framer.sv"

# Planted faults: name, file, sed expression and the bench's arguments, split by '#'. Each must make
# its run fail. A patch in place of the file plants a change over several files, and takes no sed.
planted="crc4_polynomial#rtl/framer/framer_pkg.sv#s/if (crc\[3\] ^ data) next = next ^ 6'b000011;/if (crc[3] ^ data) next = next ^ 6'b000101;/
crc6_polynomial#rtl/framer/framer_pkg.sv#s/if (crc\[5\] ^ data) next = next ^ 6'b000011;/if (crc[5] ^ data) next = next ^ 6'b000101;/
los_254_zeros#rtl/framer/framer_decode.sv#s/run_length = ds1 ? 8'd175 : 8'd255;/run_length = ds1 ? 8'd175 : 8'd254;/
ais_window_256#rtl/framer/framer_decode.sv#s/ais_last = ds1 ? 12'd3087 : 12'd511;/ais_last = ds1 ? 12'd3087 : 12'd255;/
rai_third_word#rtl/framer/framer_decode.sv#s/facts.rai_fourth = state.rai_run == 8'd3;/facts.rai_fourth = state.rai_run == 8'd2;/
fas_loss_second_word#rtl/framer/framer_decode.sv#s/facts.fas_loss = facts.fas_bit \&\& !facts.fas_ok \&\& state.hits == 5'd2;/facts.fas_loss = facts.fas_bit \&\& !facts.fas_ok \&\& state.hits == 5'd1;/
ebits_dropped#rtl/framer/framer_monitor.sv#s/far_end_error = facts.e_frame \&\& !line_bit;/far_end_error = 1'b0;/
always_armed#rtl/framer/framer_monitor.sv#s/if (s.align == ALIGNED) s.armed = 1'b1;/s.armed = 1'b1;/
second_needs_alarm_at_close#rtl/framer/framer_monitor.sv#s/s.second_due = s.second_due || s.alarm_seen;/s.second_due = s.second_due || (s.alarm_seen \&\& alarm);/
ais_dropped_at_close#rtl/framer/framer_monitor.sv#s/state.ais || state.rai;/state.rai;/
rai_dropped_at_close#rtl/framer/framer_monitor.sv#s/state.ais || state.rai;/state.ais;/
sf_yellow_254#rtl/framer/framer_pkg.sv#s/SF_YELLOW_RUN = 8'd255;/SF_YELLOW_RUN = 8'd254;/
esf_yellow_240#rtl/framer/framer_pkg.sv#s/ESF_YELLOW_RUN = 8'd241;/ESF_YELLOW_RUN = 8'd240;/
alarm_change_line_only#rtl/framer/framer_bank.sv#s/alarm_change\[circuit\] <= write_status != shown;/alarm_change[circuit] <= !write_slot[4] \&\& write_status != shown;/
multiframe_on_one_word#rtl/framer/framer_monitor.sv#/MF_HUNT:/,/MF_CANDIDATE:/s/s.multiframe = MF_CANDIDATE;/s.multiframe = MF_ALIGNED;/
source_crc4_polynomial#tests/models/framed_line.sv#s/return {crc\[2:0\], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);/return {crc[2:0], 1'b0} ^ (feedback ? 4'b0101 : 4'b0000);/
esf_without_confirmation#rtl/framer/framer_monitor.sv#s/s.align = multiframe_mode ? CONFIRM : ALIGNED;/s.align = ALIGNED;/
esf_one_crc_check#rtl/framer/framer_monitor.sv#s/end else if (state.crc_matched) begin/end else if (1'b1) begin/#+hunt=esf
first_clean_phase_taken#rtl/framer/framer_monitor.sv#s/if (s.clean == 10'd1 \&\& s.completed == 10'd1) begin/if (s.completed != 10'd0) begin/#+hunt=e1_random
imitation_rule#tests/cases/framer/imitation_rule.patch#-#+hunt=e1_spare_bits
stale_table#rtl/framer/framer_hunter.sv#s/assign count = first_pass || erase ? 5'd0 : entry\[4:0\];/assign count = erase ? 5'd0 : entry[4:0];/#+hunt=sf
crc4_loss_at_914#rtl/framer/framer_pkg.sv#s/MF_LOSS_ERRORS = 10'd915;/MF_LOSS_ERRORS = 10'd914;/#+hunt=crc_loss
no_search_limit#rtl/framer/framer_monitor.sv#s/end else if (state.double_frames == E1_SEARCH_LIMIT \&\& facts.confirmed) begin/end else if (1'b0) begin/#+hunt=e1_steady
search_limit_15#rtl/framer/framer_pkg.sv#s/E1_SEARCH_LIMIT = 5'd31;/E1_SEARCH_LIMIT = 5'd15;/#+hunt=e1_steady"

# Bad inputs of the E1 search cases: name, the bench's arguments and the texts that its failure lines
# must hold, split by ';'
bad_inputs="hold#+hunt=e1_imitation +bad=hold#not aligned within;no restart
zeros_after_alignment#+hunt=e1_imitation +bad=zeros#LOS or AIS at
zeros_on_true_word#+hunt=e1_crowd +bad=zeros#the true FAS word fails its own checks
imitation_elsewhere#+hunt=e1_imitation +bad=stimulus#stimulus, 1 other candidates pass
crowd_short#+hunt=e1_crowd +bad=stimulus#stimulus, 0 other candidates pass
crc_and_multiframe#+hunt=e1_imitation +bad=crc#1 CRC-4 and 0 far-end;multiframe aligned never
a_bit_reversed#+hunt=e1_random +bad=spare#RAI at none;1 service faults, 0 expected;0 service faults, 1 expected
payload_of_ones#+hunt=e1_random +bad=ones#no search met an imitation
offset_by_two#+hunt=e1_random +bad=offset#G.706 over every phase gives;aligned on another phase
spare_bits_on_ones#+hunt=e1_spare_bits +bad=ones#no search met a phase that matched by chance
steady_on_prbs#+hunt=e1_steady +bad=prbs#no search met a steady imitation"

top=tb_framer
includes=-Itests/framer
export build rtl bench top includes
. tests/framer/bench_runner.sh
need_tools verilator timeout patch
need_files $rtl $bench tests/framer/framer_scenarios.svh tests/framer/e1_search_scenarios.svh tests/framer/e1_reference.svh

if [ "$mode" = short ] || [ "$mode" = long ] || [ "$mode" = crc_loss ] || [ "$mode" = bad ]; then
  start=$SECONDS
  if ! verilate $build $rtl $bench; then
    echo "FAIL not built, see $build/build.log" | tee -a "$results"
    grep -m 5 '%Error' $build/build.log
    exit 1
  fi
  built=$SECONDS
  args=""
  limit=600
  if [ "$mode" = long ]; then
    args=+long
    limit=3600
  fi
  # The lane scenarios, then every lane searching at once in each framing, the E1 search cases, and
  # in the long run the false alignment found by CRC-4 (about 70 million cycles)
  runs="$mode $args|search_e1 +hunt=e1|search_esf +hunt=esf|search_sf +hunt=sf"
  runs="$runs|e1_imitation +hunt=e1_imitation|e1_crowd +hunt=e1_crowd|e1_random +hunt=e1_random $args"
  runs="$runs|e1_spare_bits +hunt=e1_spare_bits $args|e1_steady +hunt=e1_steady $args"
  [ "$mode" = long ] && runs="$runs|crc_loss +hunt=crc_loss"
  [ "$mode" = crc_loss ] && runs="crc_loss +hunt=crc_loss"
  [ "$mode" = bad ] && runs=""
  IFS='|' read -ra run_list <<< "$runs"
  for run in "${run_list[@]}"; do
    set -- $run
    name=$1
    shift
    begin=$SECONDS
    timeout $limit $build/obj/Vtb_framer "$@" > $build/$name.log 2>&1
    status=$?
    grep -E '^(FAIL|summary|search)' $build/$name.log | head -40
    # A listed miss is a run that ends with its own verdict and fails only on the lines the list
    # names; any other failure, a time-out or a pass fails the run.
    miss=$(sed -n "s/^framer_${mode}_$name \(.*\)$/\1/p" tests/known_misses.txt)
    pattern=$(sed -n "s/^framer_${mode}_$name .*pattern '\([^']*\)'.*$/\1/p" tests/known_misses.txt)
    if [ $status -eq 124 ]; then
      echo "FAIL tb_framer $name: timed out after $limit s" | tee -a "$results"
    elif [ $status -ne 0 ] || ! grep -q '^PASS tb_framer' $build/$name.log || grep -q '^FAIL' $build/$name.log; then
      if [ -n "$miss" ] && [ -n "$pattern" ] && grep -q '^summary: ' $build/$name.log &&
         [ -z "$(grep '^FAIL' $build/$name.log | grep -v '^FAIL tb_framer' | grep -v -- "$pattern")" ]; then
        echo "MISS tb_framer $name: fails as listed in tests/known_misses.txt, $(grep '^FAIL' $build/$name.log | grep -c -- "$pattern") failure lines, see $build/$name.log" | tee -a "$results"
      else
        echo "FAIL tb_framer $name: see $build/$name.log (run $((SECONDS - begin)) s)" | tee -a "$results"
      fi
    elif [ -n "$miss" ]; then
      echo "FAIL tb_framer $name: passes but is listed as a miss in tests/known_misses.txt" | tee -a "$results"
    else
      echo "PASS tb_framer $name (run $((SECONDS - begin)) s)" | tee -a "$results"
    fi
  done

  if [ "$mode" = long ] || [ "$mode" = bad ]; then
    while IFS='#' read -r name args texts; do
      timeout 600 $build/obj/Vtb_framer $args > $build/bad_$name.log 2>&1 < /dev/null
      IFS=';' read -ra wanted <<< "$texts"
      missing=""
      for text in "${wanted[@]}"; do
        grep '^FAIL' $build/bad_$name.log | grep -qF "$text" || missing="$missing '$text'"
      done
      if [ -n "$missing" ]; then
        echo "FAIL bad input $name: no failure line with$missing, see $build/bad_$name.log" | tee -a "$results"
      else
        echo "PASS bad input $name: caught ($(grep '^FAIL' $build/bad_$name.log | grep -m 1 -F "${wanted[0]}" | cut -c 1-150))" | tee -a "$results"
      fi
    done <<< "$bad_inputs"
  fi
  echo "built in $((built - start)) s"
elif [ "$mode" = top ]; then
  # Two images on their pins with framed lines, built like the pin-level bench from the design's
  # file list and the synthesis library's cells.
  library=$(yosys-config --datdir)/ecp5
  top=tb_top_framed
  includes="-Itests/top -DNO_INCLUDES -I$library"
  files="tests/models/tb_pkg.sv tests/models/tb_clock.sv tests/models/tb_link_tx.sv tests/models/tb_link_rx.sv
         tests/models/tb_modem.sv tests/models/tb_spi_host.sv tests/models/tb_cells.sv $(ls tests/models/ecp5/*.v)
         $library/cells_sim.v $library/cells_ff.vh $(cat flow/design_files.txt) tests/models/line_clock.sv
         tests/models/framed_line.sv tests/top/tb_top_framed.sv"
  need_files $files
  start=$SECONDS
  if ! verilate $build/top $files; then
    echo "FAIL tb_top_framed: not built, see $build/top/build.log" | tee -a "$results"
    grep -m 5 '%Error' $build/top/build.log
    exit 1
  fi
  built=$SECONDS
  timeout 3600 $build/top/obj/Vtb_top_framed > $build/top/run.log 2>&1
  status=$?
  grep -E '^FAIL|simulated' $build/top/run.log | head -40
  if [ $status -eq 124 ]; then
    echo "FAIL tb_top_framed: timed out after 3600 s" | tee -a "$results"
  elif [ $status -ne 0 ] || ! grep -q '^PASS tb_top_framed' $build/top/run.log || grep -q '^FAIL' $build/top/run.log; then
    echo "FAIL tb_top_framed: see $build/top/run.log" | tee -a "$results"
  else
    echo "PASS tb_top_framed (build $((built - start)) s, run $((SECONDS - built)) s)" | tee -a "$results"
  fi
elif [ "$mode" = planted ]; then
  echo "$planted" | while IFS='#' read -r name target expression args; do
    if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then continue; fi
    printf 'plant_fault %q %q %q %s\n' "$name" "$target" "$expression" "$args"
  done | xargs -d '\n' -P "${JOBS:-6}" -I{} bash -c '{}' | tee -a "$results"
else
  echo "FAIL unknown mode $mode" | tee -a "$results"
fi

tally
