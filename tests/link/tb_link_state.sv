// Link state of the receiver through idle errors, receiver resets and a stopped forwarded clock.
`timescale 1ns / 1ps
module tb_link_state;
  import downpour_pkg::*;

  // CLOCKS
  // The receiver runs on the transmitter's word clock, as behind the forwarded clock, so a stop
  // leaves every lane still.
  logic core_clk = 0, word_clk = 0;
  bit   word_stopped = 0;
  longint word_edges = 0;

  always #6.667 core_clk = ~core_clk;
  always #8.000 if (!word_stopped) word_clk = ~word_clk;
  always @(posedge word_clk) word_edges <= word_edges + 1;

  logic rst = 1, tx_rst = 1, rx_rst = 1;

  // The power-up case needs every register to start at ones, as the runner sets with
  // +verilator+rand+reset+1. This register is never written, so it shows the start value.
  logic [3:0] start_value;

  // TRANSMITTER
  logic        frame_valid, frame_ready, frame_sof, frame_eof;
  logic [31:0] frame_data;
  logic [9:0]  frame_level;
  logic [15:0] tx_lane_bits;
  logic [15:0] frames_sent, underruns, stray_words;
  logic        tx_ctl_ready, tx_count_valid;
  logic [8:0]  tx_count_index;
  logic [15:0] tx_count_amount;

  mdm_link_tx link_tx (
    .core_clk, .rst, .frame_valid, .frame_ready, .frame_data, .frame_sof, .frame_eof, .frame_level,
    .count_valid(tx_count_valid), .count_ready(1'b1), .count_index(tx_count_index), .count_amount(tx_count_amount),
    .tx_word_clk(word_clk), .tx_rst, .ctl_valid(1'b0), .ctl_ready(tx_ctl_ready), .ctl_word(64'd0),
    .tx_lane_bits, .frames_sent, .underruns, .stray_words
  );

  // LANES
  // Each lane is delayed by its own number of bits, and one bit can be inverted.
  int skew [4] = '{3, 17, 0, 29};
  logic [15:0] rx_lane_bits;

  tb_skewed_lanes lanes (.clk(word_clk), .skew, .lane_bits(tx_lane_bits), .skewed_bits(rx_lane_bits));

  // RECEIVER
  logic        rx_valid, rx_sof, rx_eof, rx_error, rx_start, clock_lost, link_down;
  logic [31:0] rx_data;
  logic        ctl_valid, ctl_error, count_valid;
  logic [63:0] ctl_word;
  logic [8:0]  count_index;
  logic [15:0] count_amount;
  logic [15:0] code_errors, disparity_errors, realigns, deskew_losses, framing_errors, dropped_words;

  mdm_link_rx link_rx (
    .rx_word_clk(word_clk), .rx_rst, .rx_lane_bits,
    .ctl_valid, .ctl_word, .ctl_error,
    .code_errors, .disparity_errors, .realigns, .deskew_losses, .framing_errors, .dropped_words,
    .core_clk, .rst, .frame_valid(rx_valid), .frame_ready(1'b1), .frame_data(rx_data),
    .frame_sof(rx_sof), .frame_eof(rx_eof), .frame_error(rx_error), .frame_start(rx_start),
    .modem_link_up(1'b1), .clock_lost, .link_down,
    .count_valid, .count_ready(1'b1), .count_index, .count_amount
  );

  // UNCLOCKED RECEIVER
  // A second receiver whose forwarded clock never runs, as at power-up without a modem.
  logic        unclocked_valid, unclocked_sof, unclocked_eof, unclocked_error, unclocked_start;
  logic        unclocked_clock_lost, unclocked_link_down;
  logic [31:0] unclocked_data;
  logic        unclocked_ctl_valid, unclocked_ctl_error, unclocked_count_valid;
  logic [63:0] unclocked_ctl_word;
  logic [8:0]  unclocked_count_index;
  logic [15:0] unclocked_count_amount;
  logic [15:0] unclocked_counts [6];

  mdm_link_rx unclocked_rx (
    .rx_word_clk(1'b0), .rx_rst(1'b1), .rx_lane_bits(16'd0),
    .ctl_valid(unclocked_ctl_valid), .ctl_word(unclocked_ctl_word), .ctl_error(unclocked_ctl_error),
    .code_errors(unclocked_counts[0]), .disparity_errors(unclocked_counts[1]), .realigns(unclocked_counts[2]),
    .deskew_losses(unclocked_counts[3]), .framing_errors(unclocked_counts[4]), .dropped_words(unclocked_counts[5]),
    .core_clk, .rst, .frame_valid(unclocked_valid), .frame_ready(1'b1), .frame_data(unclocked_data),
    .frame_sof(unclocked_sof), .frame_eof(unclocked_eof), .frame_error(unclocked_error), .frame_start(unclocked_start),
    .modem_link_up(1'b1), .clock_lost(unclocked_clock_lost), .link_down(unclocked_link_down),
    .count_valid(unclocked_count_valid), .count_ready(1'b1), .count_index(unclocked_count_index),
    .count_amount(unclocked_count_amount)
  );

  // FRAMES
  // One frame per 9,375 core cycles, its length stepping through the profiles.
  int failures = 0;
  bit source_on = 0;

  tb_frame_source source (
    .core_clk, .rst, .enable(source_on), .frame_ready, .frame_valid, .frame_sof, .frame_eof, .frame_data
  );

  tb_frame_sink sink (.core_clk, .rx_valid, .rx_sof, .rx_eof, .rx_error, .rx_data);

  // CHECKS
  function automatic void fail(string what);
    $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
    failures++;
  endfunction

  task automatic frames_for(int count);
    repeat (count * 9375) @(posedge core_clk);
  endtask

  task automatic await_link(string where, real limit_ns);
    realtime deadline = $realtime + limit_ns;
    while (link_down && $realtime < deadline) @(posedge core_clk);
    if (link_down) fail($sformatf("%s: link still down after %0.1f us", where, limit_ns / 1000.0));
  endtask

  function automatic int lane_errors();
    return int'(code_errors) + int'(disparity_errors);
  endfunction

  // LINK WATCH
  // Counts the core cycles in which link_down or clock_lost is high while a case runs.
  bit watching = 0;
  int down_cycles = 0, lost_cycles = 0;
  realtime first_down = 0, first_lost = 0;

  always @(posedge core_clk)
    if (watching) begin
      if (link_down) begin
        if (down_cycles == 0) first_down = $realtime;
        down_cycles++;
      end
      if (clock_lost) begin
        if (lost_cycles == 0) first_lost = $realtime;
        lost_cycles++;
      end
    end

  function automatic void watch_start();
    down_cycles = 0;
    lost_cycles = 0;
    watching = 1;
  endfunction

  function automatic void watch_verdict(string what);
    watching = 0;
    if (down_cycles != 0)
      fail($sformatf("%s: link_down high for %0d cycles from %0.3f us", what, down_cycles, first_down / 1000.0));
    if (lost_cycles != 0)
      fail($sformatf("%s: clock_lost high for %0d cycles from %0.3f us", what, lost_cycles, first_lost / 1000.0));
  endfunction

  // POWER-UP WATCH
  // The unclocked receiver must report its clock lost and its link down from the end of the
  // first core reset to the end of the run, through every later core reset.
  bit powerup_armed = 0;
  int powerup_clear = 0;
  realtime powerup_first = 0;

  always @(posedge core_clk) begin
    if (powerup_armed && (!unclocked_clock_lost || !unclocked_link_down)) begin
      if (powerup_clear == 0) begin
        powerup_first = $realtime;
        $display("unclocked receiver at %0.3f us: clock_lost %b, link_down %b", $realtime / 1000.0,
                 unclocked_clock_lost, unclocked_link_down);
      end
      powerup_clear++;
    end
    if (!rst) powerup_armed = 1;
  end

  // IDLE ERROR
  // One bit inverted in the idle gap after a frame, 200 word clocks and DELAY more after its
  // last word reached the core. The next frame starts after dozens of idles, so its start
  // column is still a marker.
  task automatic idle_error(int lane, int bit_index, int delay);
    int closed = sink.frames_closed;
    int good = sink.frames_good, bad = sink.frames_bad, missing = sink.frames_missing, errors = lane_errors();
    string what = $sformatf("idle error on lane %0d", lane);
    while (sink.frames_closed == closed) @(posedge core_clk);
    repeat (200 + delay) @(posedge word_clk);
    watch_start();
    lanes.flip(lane, bit_index);
    frames_for(2);
    watch_verdict(what);
    $display("%s: %0d lane errors, %0d deskew losses in all, %0d frames good, %0d bad, %0d missing", what,
             lane_errors() - errors, deskew_losses, sink.frames_good - good, sink.frames_bad - bad,
             sink.frames_missing - missing);
    if (lane_errors() - errors < 1 || lane_errors() - errors > 2)
      fail($sformatf("%s: %0d lane errors counted, expected 1 or 2", what, lane_errors() - errors));
    if (sink.frames_good - good < 1 || sink.frames_bad != bad || sink.frames_missing != missing)
      fail($sformatf("%s: %0d frames good, %0d bad and %0d missing after it", what, sink.frames_good - good,
                     sink.frames_bad - bad, sink.frames_missing - missing));
  endtask

  // RECEIVER RESET
  // rx_rst held for 5 us (313 word clocks) while the clock runs, either 20 us into a frame of
  // profile 0 or in the gap after a frame. Only the frame it cuts may be lost.
  task automatic receiver_reset(bit in_frame);
    int good, bad, missing;
    string what = in_frame ? "receiver reset in a frame" : "receiver reset in a gap";
    if (in_frame) begin
      while (!(rx_valid && rx_sof && (rx_data[31:16] ^ 16'h5A5A) % 16'(PROFILES) == 16'd0)) @(posedge core_clk);
      repeat (1250) @(posedge word_clk);
    end else begin
      int closed = sink.frames_closed;
      while (sink.frames_closed == closed) @(posedge core_clk);
      repeat (300) @(posedge word_clk);
    end
    good = sink.frames_good;
    bad = sink.frames_bad;
    missing = sink.frames_missing;
    watch_start();
    rx_rst <= 1;
    repeat (313) @(posedge word_clk);
    rx_rst <= 0;
    frames_for(3);
    watch_verdict(what);
    $display("%s: %0d frames good, %0d bad, %0d missing", what, sink.frames_good - good, sink.frames_bad - bad,
             sink.frames_missing - missing);
    if (sink.frames_good - good < 2 ||
        sink.frames_bad - bad + sink.frames_missing - missing > (in_frame ? 1 : 0))
      fail($sformatf("%s: %0d frames good, %0d bad and %0d missing after it", what, sink.frames_good - good,
                     sink.frames_bad - bad, sink.frames_missing - missing));
  endtask

  // CLOCK STOP AND CORE RESET
  // The clock stops after a word clock whose count is STEP modulo 16, so sixteen steps leave
  // any bit of a free-running count at both levels. The core reset follows 5 + STEP us later
  // and lasts 13 cycles, as a DOMAIN_RESET write gives. For 6 us after it the receiver must
  // still see no clock.
  int false_steps = 0;

  task automatic clock_stop(int step);
    int cleared = 0;
    realtime first_clear = 0;
    await_link($sformatf("before clock stop %0d", step), 300_000.0);
    do @(posedge word_clk); while (word_edges % 16 != step);
    word_stopped = 1;
    #((5.0 + step) * 1000.0);
    if (!clock_lost || !link_down)
      fail($sformatf("clock stop %0d: clock_lost %b, link_down %b after %0d us", step, clock_lost, link_down,
                     5 + step));
    @(negedge core_clk);
    rst = 1;
    repeat (13) @(negedge core_clk);
    rst = 0;
    repeat (450) begin
      @(posedge core_clk);
      if (!clock_lost || !link_down) begin
        if (cleared == 0) first_clear = $realtime;
        cleared++;
      end
    end
    if (cleared != 0) begin
      false_steps++;
      fail($sformatf("clock stop %0d: clock_lost or link_down low for %0d cycles from %0.3f us after the core reset",
                     step, cleared, first_clear / 1000.0));
    end
    word_stopped = 0;
    #(1000.0);
    if (clock_lost) fail($sformatf("clock stop %0d: clock_lost still set 1 us after the clock returned", step));
  endtask

  // SCENARIO
  // +case=idle_error, receiver_reset or clock_stop runs one case. The power-up watch runs in every
  // run.
  initial begin
    string only = "";
    void'($value$plusargs("case=%s", only));
    #(1.0);
    if (start_value !== 4'hF)
      fail($sformatf("registers start at %h, not at ones (run with +verilator+rand+reset+1)", start_value));
    repeat (20) @(posedge core_clk);
    rst <= 0;
    tx_rst <= 0;
    rx_rst <= 0;
    source_on = 1;
    await_link("start", 300_000.0);
    frames_for(2);

    if (only == "" || only == "idle_error") begin
      idle_error(2, 0, 0);
      idle_error(0, 3, 1);
      idle_error(1, 1, 2);
      idle_error(3, 2, 3);
    end

    if (only == "" || only == "receiver_reset") begin
      receiver_reset(1);
      receiver_reset(0);
    end

    if (only == "" || only == "clock_stop") begin
      for (int step = 0; step < 16; step++) clock_stop(step);
      $display("clock stop: %0d of 16 steps saw a clock after the core reset", false_steps);
    end

    if (powerup_clear != 0)
      fail($sformatf("power-up: unclocked receiver cleared clock_lost or link_down for %0d cycles from %0.3f us",
                     powerup_clear, powerup_first / 1000.0));

    $display("%0d frames offered, %0d good, %0d bad, %0d missing", source.frames_offered, sink.frames_good,
             sink.frames_bad, sink.frames_missing);
    $display("receiver counts: code %0d disparity %0d realign %0d deskew %0d framing %0d dropped %0d",
             code_errors, disparity_errors, realigns, deskew_losses, framing_errors, dropped_words);
    $display("%s tb_link_state: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
