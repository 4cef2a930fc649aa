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

task automatic run_test(string name);
  case (name)
    "full_rate": full_rate();
    "hot_counter": hot_counter_test();
    "bypass": bypass();
    "snapshot_in_sweep": snapshot_in_sweep();
    "wrap": wrap();
    "core_reset": core_reset();
    "epoch_wrap": epoch_wrap();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
