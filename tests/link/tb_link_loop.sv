// Bring-up loop of two link ends: frames, control words, skew, bit errors, resets and a stopped clock.
`timescale 1ns / 1ps
module tb_link_loop;
  import downpour_pkg::*;

  // CLOCKS
  // Each receiver runs on its sender's word clock, as behind the forwarded clock.
  logic core_clk = 0, near_clk = 0, far_clk = 0;
  bit   near_stopped = 0;

  always #6.667 core_clk = ~core_clk;
  always #8.000 if (!near_stopped) near_clk = ~near_clk;
  always #8.001 far_clk = ~far_clk;

  logic rst = 1, near_tx_rst = 1, far_tx_rst = 1, near_rx_rst = 1, far_rx_rst = 1;

  // NEAR TO FAR
  logic        frame_valid, frame_ready, frame_sof, frame_eof;
  logic [31:0] frame_data;
  logic [9:0]  frame_level;
  logic [15:0] near_lane_bits, far_lane_bits, near_lane_skewed, far_lane_skewed;
  logic        near_word_valid, near_word_ready, far_word_valid, far_word_ready;
  logic [63:0] near_word, far_word;
  logic [15:0] near_sent, near_underruns, near_strays, far_sent, far_underruns, far_strays;

  mdm_link_tx near_tx (
    .core_clk, .rst, .frame_valid, .frame_ready, .frame_data, .frame_sof, .frame_eof, .frame_level,
    .tx_word_clk(near_clk), .tx_rst(near_tx_rst),
    .ctl_valid(near_word_valid), .ctl_ready(near_word_ready), .ctl_word(near_word),
    .tx_lane_bits(near_lane_bits), .frames_sent(near_sent), .underruns(near_underruns), .stray_words(near_strays)
  );

  // The far end sends no frames, only its control words and idles.
  logic [9:0] far_frame_level;
  logic       far_frame_ready;

  mdm_link_tx far_tx (
    .core_clk, .rst, .frame_valid(1'b0), .frame_ready(far_frame_ready), .frame_data(32'd0),
    .frame_sof(1'b0), .frame_eof(1'b0), .frame_level(far_frame_level),
    .tx_word_clk(far_clk), .tx_rst(far_tx_rst),
    .ctl_valid(far_word_valid), .ctl_ready(far_word_ready), .ctl_word(far_word),
    .tx_lane_bits(far_lane_bits), .frames_sent(far_sent), .underruns(far_underruns), .stray_words(far_strays)
  );

  // LANES
  // Each lane is delayed by its own number of bits, and single bits can be inverted.
  int near_skew [4] = '{3, 17, 0, 29};
  int far_skew [4] = '{11, 0, 38, 6};

  // +skew=N moves far lane 2 to N bits, to probe the deskew limit of 40 bits.
  initial void'($value$plusargs("skew=%d", far_skew[2]));

  tb_skewed_lanes near_lanes (
    .clk(near_clk), .skew(near_skew), .lane_bits(near_lane_bits), .skewed_bits(near_lane_skewed)
  );

  tb_skewed_lanes far_lanes (
    .clk(far_clk), .skew(far_skew), .lane_bits(far_lane_bits), .skewed_bits(far_lane_skewed)
  );

  // RECEIVERS
  logic        rx_valid, rx_ready = 1, rx_sof, rx_eof, rx_error, rx_start, far_clock_lost, far_link_down;
  logic [31:0] rx_data;
  logic        far_ctl_valid, far_ctl_error, near_ctl_valid, near_ctl_error;
  logic [63:0] far_ctl_word, near_ctl_word;
  logic [15:0] far_counts [6], near_counts [6];
  logic        unused_valid, unused_sof, unused_eof, unused_error, unused_start, near_clock_lost, near_link_down;
  logic [31:0] unused_data;
  logic        far_link_up, near_link_up;

  mdm_link_rx far_rx (
    .rx_word_clk(near_clk), .rx_rst(far_rx_rst), .rx_lane_bits(near_lane_skewed),
    .ctl_valid(far_ctl_valid), .ctl_word(far_ctl_word), .ctl_error(far_ctl_error),
    .code_errors(far_counts[0]), .disparity_errors(far_counts[1]), .realigns(far_counts[2]),
    .deskew_losses(far_counts[3]), .framing_errors(far_counts[4]), .dropped_words(far_counts[5]),
    .core_clk, .rst, .frame_valid(rx_valid), .frame_ready(rx_ready), .frame_data(rx_data),
    .frame_sof(rx_sof), .frame_eof(rx_eof), .frame_error(rx_error), .frame_start(rx_start),
    .modem_link_up(far_link_up), .clock_lost(far_clock_lost), .link_down(far_link_down)
  );

  mdm_link_rx near_rx (
    .rx_word_clk(far_clk), .rx_rst(near_rx_rst), .rx_lane_bits(far_lane_skewed),
    .ctl_valid(near_ctl_valid), .ctl_word(near_ctl_word), .ctl_error(near_ctl_error),
    .code_errors(near_counts[0]), .disparity_errors(near_counts[1]), .realigns(near_counts[2]),
    .deskew_losses(near_counts[3]), .framing_errors(near_counts[4]), .dropped_words(near_counts[5]),
    .core_clk, .rst, .frame_valid(unused_valid), .frame_ready(1'b1), .frame_data(unused_data),
    .frame_sof(unused_sof), .frame_eof(unused_eof), .frame_error(unused_error), .frame_start(unused_start),
    .modem_link_up(near_link_up), .clock_lost(near_clock_lost), .link_down(near_link_down)
  );

  // CONTROL WORDS
  logic        a_tx_valid = 0, a_tx_ready, a_acked, a_rx_valid, b_tx_valid = 0, b_tx_ready, b_acked, b_rx_valid;
  logic [7:0]  a_tx_type = 0, b_tx_type = 0, a_rx_type, b_rx_type;
  logic [39:0] a_tx_arg = 0, b_tx_arg = 0, a_rx_arg, b_rx_arg;
  logic [15:0] a_crc, a_repeats, b_crc, b_repeats;

  link_control near_control (
    .core_clk, .rst, .ctl_tx_valid(a_tx_valid), .ctl_tx_ready(a_tx_ready), .ctl_tx_type(a_tx_type),
    .ctl_tx_arg(a_tx_arg), .ctl_tx_acked(a_acked), .ctl_rx_valid(a_rx_valid), .ctl_rx_type(a_rx_type),
    .ctl_rx_arg(a_rx_arg), .modem_link_up(near_link_up), .crc_errors(a_crc), .repeats(a_repeats),
    .tx_word_clk(near_clk), .tx_rst(near_tx_rst), .tx_word_valid(near_word_valid),
    .tx_word_ready(near_word_ready), .tx_word(near_word),
    .rx_word_clk(far_clk), .rx_rst(near_rx_rst), .rx_word_valid(near_ctl_valid), .rx_word(near_ctl_word),
    .rx_word_error(near_ctl_error)
  );

  link_control far_control (
    .core_clk, .rst, .ctl_tx_valid(b_tx_valid), .ctl_tx_ready(b_tx_ready), .ctl_tx_type(b_tx_type),
    .ctl_tx_arg(b_tx_arg), .ctl_tx_acked(b_acked), .ctl_rx_valid(b_rx_valid), .ctl_rx_type(b_rx_type),
    .ctl_rx_arg(b_rx_arg), .modem_link_up(far_link_up), .crc_errors(b_crc), .repeats(b_repeats),
    .tx_word_clk(far_clk), .tx_rst(far_tx_rst), .tx_word_valid(far_word_valid),
    .tx_word_ready(far_word_ready), .tx_word(far_word),
    .rx_word_clk(near_clk), .rx_rst(far_rx_rst), .rx_word_valid(far_ctl_valid), .rx_word(far_ctl_word),
    .rx_word_error(far_ctl_error)
  );

  // FRAMES
  // One frame per 9,375 core cycles, its length stepping through the profiles.
  int failures = 0;
  int starts = 0;
  bit source_on = 0;

  tb_frame_source source (
    .core_clk, .rst, .enable(source_on), .frame_ready, .frame_valid, .frame_sof, .frame_eof, .frame_data
  );

  tb_frame_sink sink (.core_clk, .rx_valid(rx_valid && rx_ready), .rx_sof, .rx_eof, .rx_error, .rx_data);

  always @(posedge core_clk) if (rx_start) starts++;

  // MESSAGE CHECK
  // Each end sends its running count. Delivery keeps order and never repeats, and a gap is
  // allowed only where a reset lost a message in flight.
  int a_sent = 0, a_received_by_b = 0, b_sent = 0, b_received_by_a = 0, message_gaps = 0;
  longint a_last = -1, b_last = -1;

  always @(posedge core_clk) begin
    if (b_rx_valid) begin
      if (b_rx_type != MSG_CONFIRM || longint'(b_rx_arg) <= a_last) begin
        $display("FAIL far end got type %02x arg %0d after %0d", b_rx_type, b_rx_arg, a_last);
        failures++;
      end
      if (longint'(b_rx_arg) != a_last + 1) message_gaps++;
      a_last = longint'(b_rx_arg);
      a_received_by_b++;
    end
    if (a_rx_valid) begin
      if (a_rx_type != MSG_REQUEST || longint'(a_rx_arg) <= b_last) begin
        $display("FAIL near end got type %02x arg %0d after %0d", a_rx_type, a_rx_arg, b_last);
        failures++;
      end
      if (longint'(a_rx_arg) != b_last + 1) message_gaps++;
      b_last = longint'(a_rx_arg);
      b_received_by_a++;
    end
    if (a_tx_valid && a_tx_ready) a_sent++;
    if (b_tx_valid && b_tx_ready) b_sent++;
    a_tx_valid <= !rst;
    a_tx_type <= MSG_CONFIRM;
    a_tx_arg <= 40'(a_sent);
    b_tx_valid <= !rst;
    b_tx_type <= MSG_REQUEST;
    b_tx_arg <= 40'(b_sent);
  end

  // SCENARIO
  task automatic expect_count(string name, int value, int low, int high);
    if (value < low || value > high) begin
      $display("FAIL %s = %0d, expected %0d to %0d", name, value, low, high);
      failures++;
    end
  endtask

  task automatic frames_for(int count);
    repeat (count * 9375) @(posedge core_clk);
  endtask

  // Errors of both kinds that the far receiver has counted.
  function automatic int far_errors();
    return int'(far_counts[0]) + int'(far_counts[1]);
  endfunction

  initial begin
    int good_before, bad_before, errors_before;
    repeat (20) @(posedge core_clk);
    rst <= 0;
    near_tx_rst <= 0;
    far_tx_rst <= 0;
    near_rx_rst <= 0;
    far_rx_rst <= 0;
    source_on = 1;

    // clean traffic
    // The counts are taken from the second frame on, because the transmitter's first symbols
    // after its reset already cost one disparity error per lane.
    frames_for(1);
    errors_before = far_errors();
    frames_for(16);
    expect_count("frames through a clean link", sink.frames_good, 15, 17);
    expect_count("bad frames on a clean link", sink.frames_bad, 0, 0);
    expect_count("far code errors", int'(far_counts[0]), 0, 0);
    expect_count("far errors on a clean link", far_errors() - errors_before, 0, 0);
    expect_count("far link down", int'(far_link_down), 0, 0);
    expect_count("near link down", int'(near_link_down), 0, 0);

    // one inverted bit breaks at most one frame
    good_before = sink.frames_good;
    bad_before = sink.frames_bad;
    frames_for(1);
    repeat (3000) @(posedge near_clk);
    errors_before = far_errors();
    near_lanes.flip(2, 0);
    frames_for(4);
    expect_count("frames broken by one bit", sink.frames_bad - bad_before, 0, 1);
    expect_count("far errors after one bit", far_errors() - errors_before, 1, 2);

    // inverted bits at every position of a symbol
    // Flips 183 word clocks apart move two bits along the symbols, and every second one takes
    // the next bit of the nibble, so ten flips land on all ten bit positions. They fall in the
    // first 768 words of a frame of profile 0, where lane 2 carries runs of D0.0, D1.0 and D2.0.
    // These codes have five ones in two unbalanced sub-blocks, so a receiver that took its
    // disparity from the count of ones would flag every one of them after some flips.
    frames_for(1);
    bad_before = sink.frames_bad;
    errors_before = far_errors();
    wait (source.words_left == int'(profile_bytes(4'd0)) / 4);
    repeat (150) @(posedge near_clk);
    for (int flip = 0; flip < 10; flip++) begin
      near_lanes.flip(2, flip % 2);
      repeat (183) @(posedge near_clk);
    end
    frames_for(2);
    expect_count("frames broken by ten bits", sink.frames_bad - bad_before, 0, 1);
    expect_count("far errors after ten bits", far_errors() - errors_before, 10, 20);

    // transmitter reset in mid-frame
    bad_before = sink.frames_bad;
    good_before = sink.frames_good;
    repeat (4000) @(posedge near_clk);
    near_tx_rst <= 1;
    repeat (5) @(posedge near_clk);
    near_tx_rst <= 0;
    frames_for(6);
    expect_count("frames broken by a transmit reset", sink.frames_bad - bad_before, 0, 1);
    expect_count("frames after a transmit reset", sink.frames_good - good_before, 4, 7);

    // receiver reset in mid-frame
    good_before = sink.frames_good;
    repeat (2000) @(posedge near_clk);
    far_rx_rst <= 1;
    repeat (3) @(posedge near_clk);
    far_rx_rst <= 0;
    frames_for(6);
    expect_count("frames after a receive reset", sink.frames_good - good_before, 4, 7);

    // core reset
    good_before = sink.frames_good;
    source_on = 0;
    rst <= 1;
    repeat (4) @(posedge core_clk);
    rst <= 0;
    source_on = 1;
    frames_for(6);
    expect_count("frames after a core reset", sink.frames_good - good_before, 4, 6);

    // stopped forwarded clock
    good_before = sink.frames_good;
    near_stopped = 1;
    repeat (100) @(posedge core_clk);
    expect_count("clock lost after 1.3 us", int'(far_clock_lost), 0, 0);
    repeat (80) @(posedge core_clk);
    expect_count("clock lost after 2.4 us", int'(far_clock_lost), 1, 1);
    expect_count("link down without clock", int'(far_link_down), 1, 1);
    frames_for(2);
    near_stopped = 0;
    frames_for(6);
    expect_count("link down after the clock returns", int'(far_link_down), 0, 0);
    expect_count("frames after the clock returns", sink.frames_good - good_before, 4, 8);

    expect_count("start columns against frames", starts - sink.frames_good - sink.frames_bad, 0, 6);
    expect_count("near messages delivered", a_received_by_b, 20, 100000);
    expect_count("far messages delivered", b_received_by_a, 20, 100000);

    $display("%0d frames good, %0d bad, %0d starts, %0d and %0d messages, %0d gaps, %0d repeats, %0d CRC errors",
             sink.frames_good, sink.frames_bad, starts, a_received_by_b, b_received_by_a, message_gaps,
             a_repeats + b_repeats, a_crc + b_crc);
    $display("far counts: code %0d disparity %0d realign %0d deskew %0d framing %0d dropped %0d, near underruns %0d strays %0d",
             far_counts[0], far_counts[1], far_counts[2], far_counts[3], far_counts[4], far_counts[5],
             near_underruns, near_strays);
    $display("%s tb_link_loop: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
