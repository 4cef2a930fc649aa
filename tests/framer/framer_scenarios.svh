// LANE SETUP
// Bit c of each word is lane c: mode, multiframe and a payload of ones.
task automatic configure();
  ds1         = 16'b0110_0111_0000_1100;
  multiframe  = 16'b1011_1011_0111_0101;
  ones        = 16'b0000_0000_0000_0010;
endtask

// CLEAN LINES
task automatic clean_lane(int c);
  acquire(c, ds1[c] ? 200_000 : 20_000, "clean");
  expect_clean(c, long_run ? 400_000 : 120_000, "clean");
endtask

// The payload of ones cannot imitate the FAS, so the first alignment falls at the 1,030th bit at the
// latest, counted from the first bit the bank takes after its clear.
task automatic e1_exact_start(int c);
  longint at;
  expect_status(c, 1, 0, 20_000, 0, 1, "frame alignment, payload of ones", at);
  check(at <= 1031, $sformatf("circuit %0d aligned at bit %0d, after the 1,030th", c, at));
  expect_clean(c, 60_000, "payload of ones");
endtask

// E1 FRAMING ERRORS
// One, then two words in a row keep alignment. Three in a row lose it at the third word's bit 7.
task automatic e1_framing(int c);
  longint lost;
  acquire(c, 20_000, "framing");
  mark(c);
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 1);
  wait_bits(c, 8 * 256);
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 2);
  wait_bits(c, 8 * 256);
  check(line_status[c][1] == 0, $sformatf("circuit %0d: two FAS words in error lost alignment", c));
  expect_count(c, 3, 3, "FAS errors 1 + 2");
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 3);
  expect_status(c, 1, 1, 8 * 256, 0, 1, "loss of frame, three FAS words", lost);
  expect_at(c, "loss of frame", lost, planted_at[c] + 4);
  check(line_status[c][4] == 0, $sformatf("circuit %0d: multiframe alignment kept at loss of frame", c));
  expect_count(c, 3, 6, "FAS errors 1 + 2 + 3");
  check(sink_framing[c] - mark_sink[c][0] == 6, $sformatf("circuit %0d: sink counted %0d FAS errors", c,
        sink_framing[c] - mark_sink[c][0]));
  check(planted_framing[c] == 6, $sformatf("circuit %0d: %0d framing faults planted", c, planted_framing[c]));
  acquire(c, 20_000, "realignment");
  expect_clean(c, 40_000, "after framing errors");
endtask

// CRC-4 BLOCK ERRORS AND E-BITS
task automatic e1_crc(int c, int blocks, int ebits);
  acquire(c, 20_000, "CRC-4");
  mark(c);
  wait_multiframe(c);
  plant(c, PLANT_CRC, blocks);
  wait_bits(c, (blocks / 2 + 3) * 4096);
  expect_count(c, 4, blocks, "CRC-4 block errors");
  wait_multiframe(c);
  plant(c, PLANT_EBIT, ebits);
  wait_bits(c, (ebits / 2 + 2) * 4096);
  expect_count(c, 5, ebits, "E-bits");
  check(sink_crc[c] - mark_sink[c][1] == blocks && sink_ebits[c] - mark_sink[c][2] == ebits,
        $sformatf("circuit %0d: sink counted %0d CRC-4 and %0d E-bit errors", c, sink_crc[c] - mark_sink[c][1],
                  sink_ebits[c] - mark_sink[c][2]));
  check(planted_crc[c] == blocks && planted_ebits[c] == ebits, $sformatf("circuit %0d: planted %0d and %0d", c,
        planted_crc[c], planted_ebits[c]));
  check(counter(c, 3) == mark_counts[c][3] && line_status[c][3:0] == 0,
        $sformatf("circuit %0d: CRC and E-bit faults gave framing errors or an alarm", c));
  expect_clean(c, 20_000, "after CRC-4 faults");
endtask

// RAI, AIS AND LOS BY ZEROS (E1)
task automatic e1_alarms(int c);
  longint at, start;
  acquire(c, 20_000, "alarms");

  wait_multiframe(c);
  start = index[c] + 1;
  send_rai[c] = 1;
  expect_status(c, 3, 1, 16 * 256, 0, 1, "RAI declared", at);
  expect_at(c, "RAI declared", at, start + 7 * 256 + 2);
  wait_multiframe(c);
  start = index[c] + 1;
  send_rai[c] = 0;
  expect_status(c, 3, 0, 16 * 256, 0, 1, "RAI cleared", at);
  expect_at(c, "RAI cleared", at, start + 7 * 256 + 2);

  ais_and_los(c, 512, 255);
  expect_clean(c, 8_000, "after E1 alarms");
endtask

// AIS windows follow from the monitor's start, so only the window is known here, and the declare and
// clear of one episode must fall a whole number of windows apart.
task automatic ais_and_los(int c, int window, int zeros);
  longint at, on, off, start;
  if (ds1[c]) hunt_begin();
  wait_bits(c, 3000);
  start = index[c] + 1;
  send_ais[c] = 1;
  expect_status(c, 2, 1, 4 * window, -window, window, "AIS declared", on);
  check(on - start inside {[2 * window - 1:3 * window + 1]}, $sformatf("circuit %0d: AIS declared %0d bits after it began",
        c, on - start));
  wait_bits(c, 5000);
  check(line_status[c][1] == 1 && line_status[c][3] == 0, $sformatf("circuit %0d: status %b during AIS", c, line_status[c]));
  start = index[c] + 1;
  send_ais[c] = 0;
  expect_status(c, 2, 0, 4 * window, -window, window, "AIS cleared", off);
  check(off - start inside {[window - 1:3 * window + 1]}, $sformatf("circuit %0d: AIS cleared %0d bits after it ended",
        c, off - start));
  check((off - on + 1) % window <= 2, $sformatf("circuit %0d: AIS declared at %0d and cleared at %0d, not whole windows apart",
        c, on, off));
  acquire(c, ds1[c] ? 120_000 : 20_000, "after AIS");

  wait_bits(c, 2000);
  send_zeros[c] = 1;
  expect_status(c, 0, 1, 2 * zeros, 0, 1, "LOS by zeros declared", at);
  check(line_status[c][4:1] == 4'b0001, $sformatf("circuit %0d: status %b during LOS", c, line_status[c]));
  wait_bits(c, 3000);
  check(line_status[c][4:1] == 4'b0001 && line_status[c][0], $sformatf("circuit %0d: status %b during a long LOS", c, line_status[c]));
  send_zeros[c] = 0;
  expect_status(c, 0, 0, 2 * zeros, 0, 1, "LOS by zeros cleared", at);
  acquire(c, ds1[c] ? 120_000 : 20_000, "after LOS");
  if (ds1[c]) hunt_end();
endtask

// DS1 REALIGNMENT
// With the hunter free, the first of the two monitors aligns within two multiframes of the loss (a
// superframe pair in SF) and the other, which may wait for the hunter, within twice that. Either may
// take a false phase first, which acquire() then waits out.
task automatic realign(int c, longint lost, string what);
  longint bound = multiframe[c] ? 9264 : 4632, at;
  expect_status(c, 1, 0, 4 * bound, -4 * bound, 4 * bound, {what, ", first alignment"}, at);
  check(line_at[c][1] - lost <= 2 * bound + 772 && egress_at[c][1] - lost <= 2 * bound + 772
        && (line_at[c][1] - lost <= bound + 772 || egress_at[c][1] - lost <= bound + 772),
        $sformatf("circuit %0d %s: line monitor aligned %0d bits and egress %0d bits after the loss", c, what,
                  line_at[c][1] - lost, egress_at[c][1] - lost));
  acquire(c, 12 * bound, what);
endtask

// DS1 ESF
// Counts are read at the loss of frame, because a false alignment of the search counts errors too.
task automatic esf_faults(int c);
  longint lost;
  acquire(c, 200_000, "ESF faults");
  mark(c);
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 1);
  wait_bits(c, 4 * 4632);
  check(line_status[c][1] == 0, $sformatf("circuit %0d: one FPS bit in error lost alignment", c));
  expect_count(c, 3, 1, "FPS errors 1");
  wait_multiframe(c);
  plant(c, PLANT_CRC, 4);
  wait_bits(c, 7 * 4632);
  expect_count(c, 4, 4, "CRC-6 block errors");
  check(sink_crc[c] - mark_sink[c][1] == 4, $sformatf("circuit %0d: sink counted %0d CRC-6 errors", c, sink_crc[c] - mark_sink[c][1]));
  hunt_begin();
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 2);
  expect_status(c, 1, 1, 2 * 4632, 0, 1, "loss of frame, two FPS bits", lost);
  expect_at(c, "loss of frame", lost, planted_at[c]);
  repeat (2000) @(posedge clk);
  check(counter(c, 3) - mark_counts[c][3] == 3, $sformatf("circuit %0d: %0d FPS errors at the loss, expected 3", c,
        counter(c, 3) - mark_counts[c][3]));
  check(sink_framing[c] - mark_sink[c][0] == 3, $sformatf("circuit %0d: sink counted %0d FPS errors", c, sink_framing[c] - mark_sink[c][0]));
  realign(c, lost, "ESF realignment");
  hunt_end();
  expect_clean(c, 30_000, "after ESF faults");
endtask

// Yellow in ESF clears only after 1 s of data link, so the clear is checked in the long run alone.
task automatic esf_alarms(int c);
  longint at;
  acquire(c, 200_000, "ESF alarms");
  wait_multiframe(c);
  send_rai[c] = 1;
  expect_status(c, 3, 1, 300 * 386, 0, 1, "yellow declared", at);
  send_rai[c] = 0;
  if (long_run) begin
    expect_status(c, 3, 0, 4100 * 386, 0, 1, "yellow cleared", at);
  end else begin
    wait_bits(c, 20_000);
    check(line_status[c][3] == 1, $sformatf("circuit %0d: ESF yellow cleared well before 1 s", c));
    hunt_begin();
    send_zeros[c] = 1;
    expect_status(c, 0, 1, 400, 0, 1, "LOS by zeros ends yellow", at);
    check(line_status[c][3] == 0, $sformatf("circuit %0d: yellow shown during LOS", c));
    send_zeros[c] = 0;
    expect_status(c, 0, 0, 400, 0, 1, "LOS by zeros cleared", at);
    acquire(c, 120_000, "after yellow");
    hunt_end();
  end
  ais_and_los(c, 3088, 175);
  expect_clean(c, 10_000, "after ESF alarms");
endtask

// DS1 SF
task automatic sf_faults(int c);
  longint at, lost;
  acquire(c, 200_000, "SF faults");
  mark(c);
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 1);
  wait_bits(c, 4 * 2316);
  check(line_status[c][1] == 0, $sformatf("circuit %0d: one Ft bit in error lost alignment", c));
  wait_multiframe(c);
  send_rai[c] = 1;
  expect_status(c, 3, 1, 30 * 193, 0, 1, "SF yellow declared", at);
  wait_multiframe(c);
  send_rai[c] = 0;
  expect_status(c, 3, 0, 30 * 193, 0, 1, "SF yellow cleared", at);
  hunt_begin();
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 2);
  expect_status(c, 1, 1, 2 * 2316, 0, 1, "loss of frame, two Ft bits", lost);
  expect_at(c, "loss of frame", lost, planted_at[c]);
  repeat (2000) @(posedge clk);
  check(counter(c, 3) - mark_counts[c][3] == 3, $sformatf("circuit %0d: %0d Ft errors at the loss, expected 3", c,
        counter(c, 3) - mark_counts[c][3]));
  check(sink_framing[c] - mark_sink[c][0] == 3, $sformatf("circuit %0d: sink counted %0d Ft errors", c, sink_framing[c] - mark_sink[c][0]));
  realign(c, lost, "SF realignment");
  hunt_end();
  ais_and_los(c, 3088, 175);
  expect_clean(c, 10_000, "after SF faults");
endtask

// SERVICE FAULTS
// The per-cycle check judges every pulse. Here the scenarios make sure the pulses happen.
task automatic service_armed(int c);
  int earlier;
  acquire(c, 20_000, "service armed");
  earlier = faults[c];
  wait_bits(c, 2000);
  send_ais[c] = 1;
  wait_bits(c, 3000);
  check(faults[c] - earlier == 2, $sformatf("circuit %0d: %0d service faults for AIS and loss of frame, expected 2",
        c, faults[c] - earlier));
  send_ais[c] = 0;
  acquire(c, 20_000, "after AIS");
  earlier = faults[c];
  wait_multiframe(c);
  send_rai[c] = 1;
  wait_bits(c, 16 * 256);
  check(faults[c] - earlier == 1, $sformatf("circuit %0d: %0d service faults for RAI, expected 1", c, faults[c] - earlier));
  send_rai[c] = 0;
  wait_bits(c, 16 * 256);
endtask

// While the recovery channel sends AIS there is no fault. When it stops, the egress monitor is unarmed
// until it aligns, so an all-ones stream that follows gives none, and RAI after alignment gives one.
task automatic service_unarmed(int c);
  int earlier;
  acquire(c, 20_000, "service unarmed");
  sending_ais[c] = 1;
  earlier = faults[c];
  send_ais[c] = 1;
  wait_bits(c, 3000);
  check(egress_status[c][2] && faults[c] == earlier, $sformatf("circuit %0d: %0d service faults while sending AIS",
        c, faults[c] - earlier));
  sending_ais[c] = 0;
  wait_bits(c, 3000);
  check(faults[c] == earlier, $sformatf("circuit %0d: %0d service faults from an unarmed egress monitor", c,
        faults[c] - earlier));
  send_ais[c] = 0;
  acquire(c, 20_000, "after AIS ends");
  wait_bits(c, 2000);
  check(faults[c] == earlier, $sformatf("circuit %0d: service fault on alignment", c));
  wait_multiframe(c);
  send_rai[c] = 1;
  wait_bits(c, 16 * 256);
  check(faults[c] - earlier == 1, $sformatf("circuit %0d: %0d service faults for RAI once armed, expected 1", c,
        faults[c] - earlier));
  send_rai[c] = 0;
  wait_bits(c, 16 * 256);
endtask

// LOS BY THE INGRESS INPUT
// The line clock stops and the ingress reports LOS. The egress monitor sees no bit and keeps its
// status, and the line monitor follows the input within a visit.
task automatic los_input(int c);
  longint at, cleared;
  int     wait_cycles;
  acquire(c, 200_000, "LOS input");
  hunt_begin();
  stop_clock[c] = 1;
  los[c] = 1;
  wait_cycles = 0;
  while (!line_status[c][0] && wait_cycles < 100) begin
    @(posedge clk);
    wait_cycles++;
  end
  check(wait_cycles <= 40 && line_status[c][1], $sformatf("circuit %0d: LOS shown %0d cycles after the input, status %b",
        c, wait_cycles, line_status[c]));
  repeat (20_000) @(posedge clk);
  check(egress_status[c][1:0] == 2'b00, $sformatf("circuit %0d: egress status %b without bits", c, egress_status[c]));
  stop_clock[c] = 0;
  los[c] = 0;
  wait_cycles = 0;
  while (line_status[c][0] && wait_cycles < 100) begin
    @(posedge clk);
    wait_cycles++;
  end
  check(wait_cycles <= 40, $sformatf("circuit %0d: LOS cleared %0d cycles after the input", c, wait_cycles));
  cleared = index[c];
  expect_status(c, 1, 0, 4 * 9264, 0, 0, "alignment after LOS input", at, 1);
  check(at - cleared <= (multiframe[c] ? 9264 : 4632) + 772,
        $sformatf("circuit %0d: aligned %0d bits after LOS cleared", c, at - cleared));
  hunt_end();
endtask

// A new mode restarts both monitors, which then align in the new mode.
task automatic mode_change(int c);
  los_input(c);
  ds1[c] = 0;
  multiframe[c] = 1;
  repeat (100) @(posedge clk);
  check(line_status[c][1] && egress_status[c][1], $sformatf("circuit %0d: status %b and %b after a mode change", c,
        line_status[c], egress_status[c]));
  acquire(c, 20_000, "after mode change");
  expect_clean(c, 20_000, "after mode change");
endtask

// ALARMS CLEARED AT A CLOSING VISIT
// Dense ticks around the bit that clears an alarm make the clearing visit close a second, and the
// alarm second model then expects the following second to count. Each case checks that both monitors
// cleared the alarm in a closing visit with no other alarm shown.
task automatic dense_ticks(int c, longint first, longint last);
  wait_bits(c, first - index[c]);
  dense_requests++;
  wait_bits(c, last - index[c]);
  repeat (200) @(posedge clk);
  dense_requests--;
endtask

function automatic void expect_cleared_at_close(int c, int k, int line_before, int egress_before, string what);
  check(cleared_at_close[c][k] > line_before && cleared_at_close[c + CIRCUITS][k] > egress_before,
        $sformatf("circuit %0d: %s did not clear in a closing visit (line %0d, egress %0d)", c, what,
                  cleared_at_close[c][k] - line_before, cleared_at_close[c + CIRCUITS][k] - egress_before));
endfunction

// RAI clears at position 2 of the seventh frame after it stops. AIS stops at the start of a FAS frame, so
// the search aligns 519 bits later, ahead of the clear at the end of the second or third AIS window.
// The lane has seen no LOS or restart, so its windows end near multiples of 512 bits.
task automatic e1_clear_at_close(int c);
  longint at, start, on, window_end;
  int     line_before, egress_before;
  check(line_status[c][3:0] == 0 && egress_status[c][3:0] == 0, $sformatf("circuit %0d: alarm before the clears", c));

  wait_multiframe(c);
  send_rai[c] = 1;
  expect_status(c, 3, 1, 16 * 256, 0, 1, "RAI declared", at);
  line_before = cleared_at_close[c][3];
  egress_before = cleared_at_close[c + CIRCUITS][3];
  wait_multiframe(c);
  start = index[c] + 1;
  send_rai[c] = 0;
  dense_ticks(c, start + 7 * 256 - 8, start + 7 * 256 + 10);
  expect_status(c, 3, 0, 256, 0, 1, "RAI cleared in a closing visit", at);
  expect_at(c, "RAI cleared", at, start + 7 * 256 + 2);
  expect_cleared_at_close(c, 3, line_before, egress_before, "RAI");

  wait_bits(c, 3000);
  send_ais[c] = 1;
  expect_status(c, 2, 1, 4 * 512, -512, 512, "AIS declared", on);
  line_before = cleared_at_close[c][2];
  egress_before = cleared_at_close[c + CIRCUITS][2];
  wait_bits(c, 2000);
  wait_multiframe(c);
  start = index[c] + 1;
  send_ais[c] = 0;
  window_end = on + (start - on + 511) / 512 * 512;
  check(window_end - start < 4 || window_end - start > 40,
        $sformatf("circuit %0d: an AIS window ends %0d bits after AIS, too close to alignment", c, window_end - start));
  for (int windows = 1; windows <= 2 && (line_status[c][2] || egress_status[c][2]); windows++)
    dense_ticks(c, window_end + 512 * windows - 8, window_end + 512 * windows + 8);
  expect_status(c, 2, 0, 256, -512, 512, "AIS cleared in a closing visit", at);
  check(line_at[c][1] < at, $sformatf("circuit %0d: aligned at bit %0d, after AIS cleared at %0d", c, line_at[c][1], at));
  expect_cleared_at_close(c, 2, line_before, egress_before, "AIS");
  acquire(c, 20_000, "after AIS cleared at a close");
  expect_clean(c, 8_000, "after alarms cleared at a close");
endtask

// SF yellow clears at the 255th time slot from the first slot whose bit 2 is 1 again. The slots are
// read from the sent bits at the falling edge, where the source's outputs have settled.
task automatic sf_clear_at_close(int c);
  longint at, last_index;
  int     slots = 0, line_before, egress_before;
  check(line_status[c][3:0] == 0 && egress_status[c][3:0] == 0, $sformatf("circuit %0d: alarm before the clear", c));
  wait_multiframe(c);
  send_rai[c] = 1;
  expect_status(c, 3, 1, 30 * 193, 0, 1, "SF yellow declared", at);
  line_before = cleared_at_close[c][3];
  egress_before = cleared_at_close[c + CIRCUITS][3];
  wait_multiframe(c);
  send_rai[c] = 0;
  last_index = index[c];
  while (slots < 255 + 6) begin
    @(negedge clk);
    if (index[c] != last_index && position[c] % 8 == 2 && (slots > 0 || tdata[c])) begin
      slots++;
      if (slots == 255 - 6) dense_requests++;
    end
    last_index = index[c];
  end
  repeat (200) @(posedge clk);
  dense_requests--;
  expect_status(c, 3, 0, 30 * 193, 0, 1, "SF yellow cleared in a closing visit", at);
  expect_cleared_at_close(c, 3, line_before, egress_before, "SF yellow");
  expect_clean(c, 8_000, "after yellow cleared at a close");
endtask

// SCENARIOS
// One process a lane, started at the end of reset.
int finished = 0;

initial begin @(negedge rst); clean_lane(0); e1_clear_at_close(0); finished++; end
initial begin @(negedge rst); e1_exact_start(1); finished++; end
initial begin @(negedge rst); clean_lane(2); finished++; end
initial begin @(negedge rst); clean_lane(3); sf_clear_at_close(3); finished++; end
initial begin @(negedge rst); e1_framing(4); finished++; end
initial begin @(negedge rst); e1_crc(5, 5, 7); finished++; end
initial begin @(negedge rst); e1_alarms(6); finished++; end
initial begin @(negedge rst); e1_alarms(7); finished++; end
initial begin @(negedge rst); esf_faults(8); finished++; end
initial begin @(negedge rst); esf_alarms(9); finished++; end
initial begin @(negedge rst); sf_faults(10); finished++; end
initial begin @(negedge rst); service_armed(11); finished++; end
initial begin @(negedge rst); service_unarmed(12); finished++; end
initial begin @(negedge rst); mode_change(13); finished++; end
initial begin @(negedge rst); los_input(14); finished++; end
initial begin @(negedge rst); e1_crc(15, 40, 30); finished++; end

task automatic run_scenarios();
  wait (finished == 16);
endtask

// END OF RUN
// Alarm seconds against the rule applied to the status, with at most a second still in the stream.
function automatic void final_checks();
  for (int s = 0; s < SLOTS; s++)
    check(slot_seconds(s) == seconds_due[s] || (seconds_due[s] - slot_seconds(s) == 1 && cycle - lag_since[s] < 100),
          $sformatf("%s: %0d alarm seconds at the end, the status gives %0d", slot_name(s), slot_seconds(s),
                    seconds_due[s]));
  for (int c = 0; c < CIRCUITS; c++)
    $display("circuit %0d: framing %0d, CRC %0d, E-bits %0d, line seconds %0d (%0d), egress seconds %0d (%0d), service faults %0d, alarm changes %0d, false alignments %0d, sink payload errors %0d",
             c, counter(c, 3), counter(c, 4), counter(c, 5), counter(c, 6), seconds_due[c], counter(c, 7),
             seconds_due[c + CIRCUITS], faults[c], changes[c], false_alignments[c], sink_payload[c]);
  for (int i = 0; i < 512; i++)
    if (i % 8 < 3 || i >= 128) check(counted[i] == 0, $sformatf("increment of counter %0d outside the bank's set", i));
  $display("per-cycle checks: %0d", cycle_checks);
endfunction
