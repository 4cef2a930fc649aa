// TESTS

// Every channel offers an increment in every cycle. Each is served within 14 cycles plus one per
// host read, and every counter reads back its copy while the increments go on.
task automatic full_rate();
  set_traffic(RANDOM);
  repeat (20_000) @(posedge clk);
  snapshot();
  check_counters(0, 512, "all counters under full load");
  snapshot();
  check_counters(0, 512, "all counters under full load, second copy");
  for (int c = 0; c < CHANNELS; c++)
    check(longest_wait[c] <= wait_limit, $sformatf("channel %0d waited %0d cycles, more than %0d", c, longest_wait[c],
          wait_limit));
  check(taken[0] > 1000, "channel 0 was hardly served");
endtask

// Half of all increments go to one counter, from every channel, so the same counter is taken in
// consecutive cycles through the bypass.
task automatic hot_counter_test();
  set_traffic(HOT);
  repeat (30_000) @(posedge clk);
  snapshot();
  check_counters(hot_counter - 3, 8, "hot counter");
  repeat (5_000) @(posedge clk);
  snapshot();
  check_counters(0, 512, "all counters after the hot counter");
endtask

// One channel is granted in every cycle and cycles over one to four counters, so each counter comes
// back after one to three other operations and its RAM word is read before every one of the three
// results in flight is written.
task automatic bypass();
  longint start;
  set_traffic(BYPASS);
  for (stride = 1; stride <= 4; stride++) begin
    repeat (50) @(posedge clk);
    start = taken[2];
    repeat (3_000) @(posedge clk);
    check(taken[2] - start >= 2_990, $sformatf("a lone channel was taken in %0d of 3,000 cycles", taken[2] - start));
  end
  snapshot();
  check_counters(hot_counter, 4, "back-to-back increments of one to four counters");
endtask

// A second and third SNAPSHOT come while the sweep of the first is still running, and reads start
// inside each sweep.
task automatic snapshot_in_sweep();
  longint first;
  set_traffic(RANDOM);
  repeat (5_000) @(posedge clk);
  snapshot();
  first = last_snapshot_cycle;
  snapshot();
  check(last_snapshot_cycle - first < 512, $sformatf("second SNAPSHOT %0d cycles after the first, not inside the sweep",
        last_snapshot_cycle - first));
  check_counters(0, 16, "first counters, read during the sweep");
  snapshot();
  check_counters(256, 256, "upper half after a third SNAPSHOT");
  snapshot();
  check_counters(0, 512, "all counters");
endtask

// One counter passes 2^32 and wraps.
task automatic wrap();
  set_traffic(WRAP);
  while (taken[0] < 65_600) @(posedge clk);
  snapshot();
  check(64'(taken[0]) * 65535 > 64'hFFFF_FFFF && live[hot_counter] == 32'(64'(taken[0]) * 65535),
        $sformatf("%0d increments of 0xFFFF did not wrap the reference to 0x%08h", taken[0], live[hot_counter]));
  check_counters(hot_counter, 1, "wrapped counter");
  set_traffic(IDLE);
endtask

// A core_clk reset in mid-traffic clears every counter. For 512 cycles after it every count_ready is
// low and reads return 0, then the counts start again from zero.
task automatic core_reset();
  logic [31:0] words [$];
  int clear_cycles = 0;
  set_traffic(RANDOM);
  repeat (5_000) @(posedge clk);
  snapshot();
  check_counters(0, 64, "before the reset");
  repeat (1_000) @(posedge clk);
  @(negedge clk) rst = 1;
  repeat (10) @(negedge clk);
  rst = 0;
  fork
    begin
      spi_read(15'h0200, 4, words);
      foreach (words[i]) check(words[i] == 0, $sformatf("counter %0d read 0x%08h during the clear", i, words[i]));
    end
    begin
      // count_ready as sampled at each edge from the first cycle with the reset released
      do begin
        @(posedge clk);
        clear_cycles++;
      end while (count_ready == 0 && clear_cycles < 2000);
      check(clear_cycles - 1 == 512, $sformatf("count_ready low for %0d cycles after the reset, not 512", clear_cycles - 1));
    end
  join
  repeat (20_000) @(posedge clk);
  snapshot();
  check_counters(0, 512, "after the reset");
endtask

// Eight SNAPSHOT writes pass while the lower counters stand still, so their 3-bit epoch comes round
// to its old value, and only the sweep keeps their copies right.
task automatic epoch_wrap();
  set_traffic(LOWER);
  repeat (10_000) @(posedge clk);
  set_traffic(UPPER);
  repeat (100) @(posedge clk);
  repeat (8) begin
    snapshot();
    repeat (1_500) @(posedge clk);
  end
  check_counters(0, 512, "all counters after eight SNAPSHOT writes");
endtask

// The collectors of the circuit core under their fastest events, while every other channel offers
// an increment in every cycle, the link's report streams never pause, SNAPSHOT sweeps run nearly
// all the time and the host reads counters in between. Frame and landing events come on every
// input together once per 195 cycles (the shortest frame), bad control words once per eight cycles
// (three columns, less a cycle of crossing jitter) and control word repeats once per 600 cycles.
// Every event must be counted, and no input may fill its count.
task automatic collectors();
  int limit;
  bit bursting = 1;
  collectors_on = 1;
  link_on <= 1;
  set_traffic(UPPER);
  fork
    begin
      for (int t = 0; t < 40_000; t++) begin
        @(posedge clk);
        recovery_pulse <= t % 195 == 0 ? '1 : '0;
        frame_pulse <= t % 195 == 97 ? '1 : '0;
        control_pulse <= {t % 600 == 0, t % 8 == 0};
      end
      @(posedge clk);
      {recovery_pulse, frame_pulse, control_pulse} <= '0;
      link_on <= 0;
      bursting = 0;
    end
    while (bursting) begin
      snapshot();
      check_counters(CONTROL_FIRST, 2, "control word counters during the burst");
    end
  join
  set_traffic(IDLE);
  repeat (5_000) @(posedge clk);
  check(sent[CONTROL_FIRST] >= 4_000, $sformatf("only %0d bad control words sent", sent[CONTROL_FIRST]));
  for (int i = 0; i < 256; i++)
    if (sent[i] != 0 || live[i] != 0)
      check(64'(live[i]) == 64'(sent[i]), $sformatf("counter %0d took %0d of %0d events", i, live[i], sent[i]));
  limit = (1 << $bits(recovery_events.pending[0])) - 1;
  $display("collectors: largest count held %0d (landing), %0d (frame), %0d (control word), limit %0d",
           most_held[0], most_held[1], most_held[2], limit);
  foreach (most_held[k]) check(most_held[k] < limit, $sformatf("an input of collector %0d filled its count of %0d", k, limit));
  snapshot();
  check_counters(0, 512, "all counters after the burst");
endtask

task automatic run_test(string name);
  case (name)
    "full_rate": full_rate();
    "hot_counter": hot_counter_test();
    "bypass": bypass();
    "snapshot_in_sweep": snapshot_in_sweep();
    "wrap": wrap();
    "core_reset": core_reset();
    "epoch_wrap": epoch_wrap();
    "collectors": collectors();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
