// LANE SETUP
// Bit c of each word is lane c: mode, multiframe and a payload of ones. The search runs (+hunt=e1,
// esf or sf), the CRC-4 loss run (+hunt=crc_loss) and the E1 search cases (+hunt=e1_imitation,
// e1_crowd, e1_random, e1_spare_bits or e1_steady) give every lane the same mode instead.
string hunt = "";

task automatic configure();
  void'($value$plusargs("hunt=%s", hunt));
  case (hunt)
    "": begin
      ds1         = 16'b0110_0111_0000_1100;
      multiframe  = 16'b1011_1011_0111_0101;
      ones        = 16'b0000_0000_0000_0010;
    end
    "e1": begin
      ds1         = '0;
      multiframe  = 16'h00FF;
    end
    "crc_loss": begin
      ds1         = '0;
      multiframe  = '1;
    end
    "esf": begin
      ds1         = '1;
      multiframe  = '1;
      imitating   = 1;
    end
    "sf": begin
      ds1         = '1;
      multiframe  = '0;
    end
    "e1_imitation", "e1_crowd", "e1_random", "e1_spare_bits", "e1_steady": begin
      ds1         = '0;
      multiframe  = 16'h00FF;
      searching   = 1;
      search_ones = $test$plusargs("bad=ones");
    end
    default: fail($sformatf("unknown search run %s", hunt));
  endcase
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
endtask

// DS1 REALIGNMENT
// Both monitors search at once, each within the reframe time of its framing from the loss.
task automatic realign(int c, longint lost, string what);
  longint bound = reframe_bits(c), at;
  expect_status(c, 1, 0, 2 * bound, -2 * bound, 2 * bound, {what, ", first alignment"}, at);
  check(line_at[c][1] - lost <= bound + 1 && egress_at[c][1] - lost <= bound + 1,
        $sformatf("circuit %0d %s: line monitor aligned %0d bits and egress %0d bits after the loss, bound %0d", c,
                  what, line_at[c][1] - lost, egress_at[c][1] - lost, bound));
  acquire(c, 4 * bound, what);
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
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 2);
  expect_status(c, 1, 1, 2 * 4632, 0, 1, "loss of frame, two FPS bits", lost);
  expect_at(c, "loss of frame", lost, planted_at[c]);
  repeat (2000) @(posedge clk);
  check(counter(c, 3) - mark_counts[c][3] == 3, $sformatf("circuit %0d: %0d FPS errors at the loss, expected 3", c,
        counter(c, 3) - mark_counts[c][3]));
  check(sink_framing[c] - mark_sink[c][0] == 3, $sformatf("circuit %0d: sink counted %0d FPS errors", c, sink_framing[c] - mark_sink[c][0]));
  realign(c, lost, "ESF realignment");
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
    send_zeros[c] = 1;
    expect_status(c, 0, 1, 400, 0, 1, "LOS by zeros ends yellow", at);
    check(line_status[c][3] == 0, $sformatf("circuit %0d: yellow shown during LOS", c));
    send_zeros[c] = 0;
    expect_status(c, 0, 0, 400, 0, 1, "LOS by zeros cleared", at);
    acquire(c, 120_000, "after yellow");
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
  wait_multiframe(c);
  plant(c, PLANT_FRAMING, 2);
  expect_status(c, 1, 1, 2 * 2316, 0, 1, "loss of frame, two Ft bits", lost);
  expect_at(c, "loss of frame", lost, planted_at[c]);
  repeat (2000) @(posedge clk);
  check(counter(c, 3) - mark_counts[c][3] == 3, $sformatf("circuit %0d: %0d Ft errors at the loss, expected 3", c,
        counter(c, 3) - mark_counts[c][3]));
  check(sink_framing[c] - mark_sink[c][0] == 3, $sformatf("circuit %0d: sink counted %0d Ft errors", c, sink_framing[c] - mark_sink[c][0]));
  realign(c, lost, "SF realignment");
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
  expect_status(c, 1, 0, 2 * reframe_bits(c), 0, 0, "alignment after LOS input", at, 1);
  check(at - cleared <= reframe_bits(c) + 1,
        $sformatf("circuit %0d: aligned %0d bits after LOS cleared, bound %0d", c, at - cleared, reframe_bits(c)));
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
task automatic run_scenarios();
  if (hunt == "crc_loss") begin
    crc_loss(0);
    return;
  end
  if (searching) begin
    e1_search_run();
    return;
  end
  if (hunt != "") begin
    search_run();
    return;
  end
  fork
    begin clean_lane(0); e1_clear_at_close(0); end
    e1_exact_start(1);
    clean_lane(2);
    begin clean_lane(3); sf_clear_at_close(3); end
    e1_framing(4);
    e1_crc(5, 5, 7);
    e1_alarms(6);
    e1_alarms(7);
    esf_faults(8);
    esf_alarms(9);
    sf_faults(10);
    service_armed(11);
    service_unarmed(12);
    mode_change(13);
    los_input(14);
    e1_crc(15, 40, 30);
  join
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
  for (int c = 0; c < CIRCUITS; c++)
    check(false_alignments[c] == 0, $sformatf("circuit %0d: %0d false alignments", c, false_alignments[c]));
  for (int i = 0; i < 512; i++)
    if (i % 8 < 3 || i >= 128) check(counted[i] == 0, $sformatf("increment of counter %0d outside the bank's set", i));
  $display("per-cycle checks: %0d", cycle_checks);
endfunction

// SEARCH RUNS
// Every monitor of the sixteen lanes searches at once, first from reset and then as after a link
// return, where the ingress LOS of every line and sending_ais of every circuit end in one cycle. Each
// monitor must align within the reframe time of its framing, and then show no alarm, count no error
// and raise no service fault. The lines are clean, so any error count comes from a false alignment.
longint search_start [CIRCUITS];
bit     search_watch = 0;
bit     search_reported [2 * CIRCUITS];

always @(posedge clk)
  if (search_watch)
    for (int s = 0; s < SLOTS; s++) begin
      logic [4:0] shown;
      shown = slot_status(s);
      if (|shown[3:0] && !search_reported[s]) begin
        search_reported[s] = 1;
        fail($sformatf("%s: status %b after alignment on a clean line", slot_name(s), shown));
      end
    end

task automatic search_episode(string what);
  longint worst [2] = '{0, 0};
  bit     done;
  do begin
    @(posedge clk);
    done = 1;
    for (int c = 0; c < CIRCUITS; c++)
      if ((line_status[c][1] || egress_status[c][1]) && index[c] - search_start[c] <= 2 * reframe_bits(c)) done = 0;
  end while (!done);
  repeat (100) @(posedge clk);

  // An E1 monitor aligns where G.706 over every phase leaves the true phase alone, so its bound is
  // the bit where a phase that matches by chance fails, and a DS1 monitor within the reframe time.
  for (int c = 0; c < CIRCUITS; c++) begin
    longint line_bits = line_at[c][1] - search_start[c], egress_bits = egress_at[c][1] - search_start[c];
    int     phase;
    check(!line_status[c][1] && !egress_status[c][1] && (!ds1[c] || line_bits <= reframe_bits(c) + 2 &&
          egress_bits <= reframe_bits(c) + 2),
          $sformatf("circuit %0d %s: line monitor aligned %0d bits and egress %0d bits after the start (status %b and %b), bound %0d",
                    c, what, line_bits, egress_bits, line_status[c], egress_status[c], reframe_bits(c)));
    if (!ds1[c]) begin
      framed_true_phase(c, phase);
      for (int s = c; s < SLOTS; s += CIRCUITS) begin
        string fault = alignment_fault(s, phase, 0);
        check(fault == "", $sformatf("%s %s: %s", slot_name(s), what, fault));
      end
    end
    $display("search %s %s: circuit %0d line %0d bits, egress %0d bits", hunt, what, c, line_bits, egress_bits);
    if (line_bits > worst[0]) worst[0] = line_bits;
    if (egress_bits > worst[1]) worst[1] = egress_bits;
  end

  // CRC-4 multiframe 27 to 41 frames after frame alignment
  for (int c = 0; c < CIRCUITS; c++)
    if (!ds1[c] && multiframe[c]) begin
      while (!(line_status[c][4] && egress_status[c][4]) && index[c] - line_at[c][1] < 42 * 256) @(posedge clk);
      repeat (100) @(posedge clk);
      check(line_status[c][4] && egress_status[c][4] && (line_at[c][4] - line_at[c][1]) / 256 inside {[27:41]}
            && (egress_at[c][4] - egress_at[c][1]) / 256 inside {[27:41]},
            $sformatf("circuit %0d %s: multiframe aligned %0d and %0d bits after the frame", c, what,
                      line_at[c][4] - line_at[c][1], egress_at[c][4] - egress_at[c][1]));
    end
  $display("search %s %s: slowest line monitor %0d bits, slowest egress monitor %0d bits, bound %0d", hunt, what,
           worst[0], worst[1], reframe_bits(0));
endtask

task automatic search_run();
  int clean_bits = ds1[0] ? 3 * 4632 : 3 * 4096;
  for (int c = 0; c < CIRCUITS; c++) search_start[c] = index[c];
  search_episode("from reset");
  search_watch = 1;
  wait_bits(0, clean_bits);

  search_watch = 0;
  sending_ais = '1;
  los = '1;
  wait_bits(0, 2000);
  @(posedge clk);
  sending_ais = '0;
  los = '0;
  for (int c = 0; c < CIRCUITS; c++) search_start[c] = index[c];
  search_episode("after a link return");
  search_watch = 1;
  wait_bits(0, clean_bits);
  repeat (3000) @(posedge clk);
  search_watch = 0;

  for (int c = 0; c < CIRCUITS; c++) begin
    check(counter(c, 3) == 0 && counter(c, 4) == 0 && counter(c, 5) == 0,
          $sformatf("circuit %0d: %0d framing, %0d CRC and %0d far-end errors on a clean line", c, counter(c, 3),
                    counter(c, 4), counter(c, 5)));
    check(faults[c] == 0, $sformatf("circuit %0d: %0d service faults on a clean line", c, faults[c]));
  end
endtask

// FALSE FRAME ALIGNMENT BY CRC-4
// From lane 0's multiframe alignment on, the checks fall at the C4 bit of every submultiframe, the
// first in frame 14 of the multiframe of alignment, and are taken in windows of 1,000. Every block
// from the next multiframe on is errored, so the bench knows which check is the 915th errored one of
// its window, and the line monitor must lose frame at its C4 bit. It must then align again.
task automatic crc_loss(int c);
  longint first_check, n0, loss_check, expected, lost;
  acquire(c, 20_000, "CRC-4 loss");
  first_check = line_at[c][4] + 3 * 256;
  mark(c);
  wait_multiframe(c);
  plant(c, PLANT_CRC, 2000);

  // The planted bit sits at bit 100 of frame 3 of its submultiframe, whose CRC-4 is checked at the
  // C4 bit of the next submultiframe, in its frame 6.
  while (planted_crc[c] == 0) @(posedge clk);
  n0 = (planted_at[c] - (3 * 256 + 100) + 2048 + 6 * 256 - first_check) / 2048;
  loss_check = n0 % 1000 <= 85 ? n0 + 914 : (n0 / 1000 + 1) * 1000 + 914;
  expected = first_check + 2048 * loss_check;
  $display("circuit %0d: first errored check %0d, the 915th errored check of its window is check %0d at bit %0d", c,
           n0, loss_check, expected);
  expect_status(c, 1, 1, expected - index[c] + 4096, 0, 0, "loss of frame by 915 errored checks", lost, 1);
  expect_at(c, "loss of frame by 915 errored checks", lost, expected);
  expect_count(c, 4, loss_check - n0 + 1, "CRC-4 block errors at the loss");
  expect_status(c, 1, 0, 2 * E1_REFRAME, 0, 0, "alignment after the false alignment", lost, 1);
  begin
    int    phase;
    string fault;
    framed_true_phase(c, phase);
    fault = alignment_fault(c, phase, 0);
    check(fault == "", $sformatf("circuit %0d after the false alignment: %s", c, fault));
    $display("circuit %0d: aligned again at bit %0d of the search that followed the loss", c, judged_bits[c]);
  end
endtask
