// The link units with their PHYs and clocking against the modem-side lane models, with lane faults.
module tb_link_lanes;
  import tb_pkg::*;

  // CLOCKING
  logic ref_clk;
  logic board_reset_n = 0;
  logic [6:0] soft_reset = '0;
  logic core_clk, mem_clk, sdram_clk_shifted, eth_tx_clk, eth0_rx_clk, eth1_rx_clk;
  logic mdm_tx_bit_clk, mdm_tx_forward_clk, mdm_tx_word_clk, mdm_rx_bit_clk, mdm_rx_word_clk;
  logic core_reset, mem_reset, eth_tx_reset, eth0_rx_reset, eth1_rx_reset, mdm_tx_reset, mdm_rx_reset;
  logic mdm_tx_phy_reset, mdm_rx_phy_reset, pll_a_locked, pll_b_locked, mdm_rx_clock_lost;
  logic [3:0] tx_lane, rx_lane, modem_lane, looped_lane;
  logic tx_fclk, rx_fclk, modem_fclk;
  bit loopback = 0;

  // LOOPBACK
  // The image's own lanes come back with a skew of up to 37 bits and its forwarded clock
  // unchanged. Each lane is sampled in the middle of its bit, on the forwarded clock, and the
  // delayed bit leaves half a bit later, where the transmitter's own transitions fall.
  localparam int LOOP_SKEW [4] = '{0, 9, 20, 37};
  logic [63:0] loop_history [4];

  always @(tx_fclk) begin
    for (int j = 0; j < 4; j++) loop_history[j] = {loop_history[j][62:0], tx_lane[j]};
    #(2.0);
    for (int j = 0; j < 4; j++) looped_lane[j] = loop_history[j][LOOP_SKEW[j]];
  end
  assign rx_lane = loopback ? looped_lane : modem_lane;
  assign rx_fclk = loopback ? tx_fclk : modem_fclk;

  tb_clock #(.FREQUENCY_HZ(25.0e6), .OFFSET_PPM(-40.0)) reference (.clk(ref_clk));

  clock_reset clocks (
    .ref_clk, .ref_clk_a(ref_clk), .board_reset_n, .mdm_rx_clk(rx_fclk), .eth0_rxc(1'b0), .eth1_rxc(1'b0), .soft_reset,
    .core_clk, .mem_clk, .sdram_clk_shifted, .eth_tx_clk, .eth0_rx_clk, .eth1_rx_clk,
    .mdm_tx_bit_clk, .mdm_tx_forward_clk, .mdm_tx_word_clk, .mdm_rx_bit_clk, .mdm_rx_word_clk,
    .core_reset, .mem_reset, .eth_tx_reset, .eth0_rx_reset, .eth1_rx_reset, .mdm_tx_reset, .mdm_rx_reset,
    .mdm_tx_phy_reset, .mdm_rx_phy_reset, .pll_a_locked, .pll_b_locked, .mdm_rx_clock_lost
  );

  // UNITS
  logic        frame_valid = 0, frame_ready, frame_sof = 0, frame_eof = 0;
  logic [31:0] frame_data = 0;
  logic [15:0] tx_lane_bits, rx_lane_bits;
  logic        tx_word_valid, tx_word_ready, rx_word_valid, rx_word_error;
  logic [63:0] tx_word, rx_word;
  logic [15:0] frames_sent, underruns, stray_words;
  logic [15:0] code_errors, disparity_errors, realigns, deskew_losses, framing_errors, dropped_words;
  logic        rx_valid, rx_sof, rx_eof, rx_error, frame_start, clock_lost, link_down;
  logic [31:0] rx_data;
  logic        ctl_tx_valid = 0, ctl_tx_ready, ctl_tx_acked, ctl_rx_valid;
  logic [7:0]  ctl_tx_type = 0, ctl_rx_type;
  logic [39:0] ctl_tx_arg = 0, ctl_rx_arg;
  logic        modem_link_up;
  logic [15:0] crc_errors, repeats;
  logic        tx_count_valid, rx_count_valid;
  logic        count_ready = 0;
  logic        rx_ready = 0;
  logic [8:0]  tx_count_index, rx_count_index;
  logic [15:0] tx_count_amount, rx_count_amount;

  mdm_link_tx link_tx (
    .core_clk, .rst(core_reset), .frame_valid, .frame_ready, .frame_data, .frame_sof, .frame_eof,
    .frame_level(), .count_valid(tx_count_valid), .count_ready, .count_index(tx_count_index),
    .count_amount(tx_count_amount), .tx_word_clk(mdm_tx_word_clk), .tx_rst(mdm_tx_reset),
    .ctl_valid(tx_word_valid), .ctl_ready(tx_word_ready), .ctl_word(tx_word),
    .tx_lane_bits, .frames_sent, .underruns, .stray_words
  );

  mdm_tx_phy tx_phy (
    .bit_clk(mdm_tx_bit_clk), .forward_clk(mdm_tx_forward_clk), .word_clk(mdm_tx_word_clk),
    .phy_reset(mdm_tx_phy_reset), .lane_bits(tx_lane_bits), .lane_pins(tx_lane), .clock_pin(tx_fclk)
  );

  mdm_rx_phy rx_phy (
    .bit_clk(mdm_rx_bit_clk), .word_clk(mdm_rx_word_clk), .phy_reset(mdm_rx_phy_reset),
    .lane_pins(rx_lane), .lane_bits(rx_lane_bits)
  );

  mdm_link_rx link_rx (
    .rx_word_clk(mdm_rx_word_clk), .rx_rst(mdm_rx_reset), .rx_lane_bits,
    .ctl_valid(rx_word_valid), .ctl_word(rx_word), .ctl_error(rx_word_error),
    .code_errors, .disparity_errors, .realigns, .deskew_losses, .framing_errors, .dropped_words,
    .core_clk, .rst(core_reset), .count_valid(rx_count_valid), .count_ready, .count_index(rx_count_index),
    .count_amount(rx_count_amount), .frame_valid(rx_valid), .frame_ready(rx_ready), .frame_data(rx_data),
    .frame_sof(rx_sof), .frame_eof(rx_eof), .frame_error(rx_error), .frame_start,
    .modem_link_up, .clock_lost, .link_down
  );

  link_control control (
    .core_clk, .rst(core_reset), .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg,
    .ctl_tx_acked, .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg, .modem_link_up, .crc_errors, .repeats,
    .tx_word_clk(mdm_tx_word_clk), .tx_rst(mdm_tx_reset), .tx_word_valid, .tx_word_ready, .tx_word,
    .rx_word_clk(mdm_rx_word_clk), .rx_rst(mdm_rx_reset), .rx_word_valid, .rx_word, .rx_word_error
  );

  // MODEM SIDE
  tb_link_rx #(.NAME("modem receive")) modem_rx (.lane(tx_lane), .fclk(tx_fclk));
  tb_link_tx #(.OFFSET_PPM(35.0)) modem_tx (.lane(modem_lane), .fclk(modem_fclk));

  int failures = 0;

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
      failures++;
    end
  endfunction

  function automatic logic [31:0] pattern(int frame, int index);
    return {8'(frame), 8'(index >> 8), 8'(index), 8'(frame * 3 + index)};
  endfunction

  // COUNTER REPORTS
  // The bank is stood in for by a sum per counter that takes a report in five of every eight
  // cycles, so the reports also wait. The receive counts clear with their domain's reset,
  // which the clock loss gives, so their sums restart with it. The frame reader stalls one
  // cycle in seven.
  longint unsigned reported [int];
  int unsigned stall_pattern = 0;

  always @(posedge core_clk) begin
    if (mdm_rx_reset)
      foreach (reported[index]) if (index != 'h112) reported[index] = 0;
    if (count_ready && rx_count_valid) reported[rx_count_index] += rx_count_amount;
    if (count_ready && tx_count_valid) reported[tx_count_index] += tx_count_amount;
    stall_pattern <= stall_pattern + 1;
    count_ready <= stall_pattern % 8 < 5;
    rx_ready <= stall_pattern % 7 != 3;
  end

  function automatic longint unsigned reported_sum(int index);
    return reported.exists(index) ? reported[index] : 0;
  endfunction

  // FRAMES TOWARD THE MODEM
  // One frame every 125 us from core_clk, its length stepping through the profiles. A word
  // at stall_word waits 2,000 cycles, which makes the link transmitter run dry.
  int frames_offered = 0;
  bit source_on = 0;
  int stall_word = -1;

  initial forever begin
    int words;
    wait (source_on);
    words = PAYLOAD_BYTES[frames_offered % PROFILES] / 4;
    for (int i = 0; i < words; i++) begin
      @(negedge core_clk);
      frame_valid = 1;
      frame_data = pattern(frames_offered, i);
      frame_sof = i == 0;
      frame_eof = i == words - 1;
      @(posedge core_clk);
      while (!frame_ready) @(posedge core_clk);
      if (i == stall_word) begin
        @(negedge core_clk);
        frame_valid = 0;
        repeat (2000) @(posedge core_clk);
        stall_word = -1;
      end
    end
    @(negedge core_clk);
    frame_valid = 0;
    frames_offered++;
    repeat (9375 - words - 20) @(posedge core_clk);
  end

  // FRAMES FROM THE MODEM
  int frames_taken = 0, frames_bad = 0, starts = 0, words_in_frame = 0, frame_index = 0;
  bit in_frame = 0, frame_flawed = 0;
  int expected_frame = 0;

  always @(posedge core_clk) begin
    if (frame_start) starts++;
    if (rx_valid && rx_ready) begin
      if (rx_sof) begin
        in_frame = 1;
        words_in_frame = 0;
        frame_flawed = 0;
        frame_index = rx_data[31:24];
      end
      if (!in_frame || rx_error || rx_data != pattern(frame_index, words_in_frame)) frame_flawed = 1;
      words_in_frame++;
      if (rx_eof) begin
        if (!frame_flawed) frames_taken++;
        else frames_bad++;
        in_frame = 0;
      end
    end
  end

  function automatic tb_frame modem_frame(int index, int profile);
    tb_frame frame = new();
    for (int i = 0; i < PAYLOAD_BYTES[profile] / 4; i++) begin
      logic [31:0] word = pattern(index, i);
      for (int b = 3; b >= 0; b--) frame.bytes.push_back(word[8 * b +: 8]);
    end
    frame.release_ns = 0.0;
    return frame;
  endfunction

  task automatic send_frames(int count, int first);
    for (int i = 0; i < count; i++) begin
      modem_tx.send_frame(modem_frame(first + i, (first + i) % PROFILES));
      #(FRAME_NS);
    end
  endtask

  // CONTROL WORDS
  int delivered = 0;
  logic [7:0] delivered_type [$];
  logic [39:0] delivered_arg [$];
  always @(posedge core_clk)
    if (ctl_rx_valid) begin
      delivered++;
      delivered_type.push_back(ctl_rx_type);
      delivered_arg.push_back(ctl_rx_arg);
    end

  task automatic offer_message(logic [7:0] kind, logic [39:0] argument);
    @(negedge core_clk);
    while (!ctl_tx_ready) @(negedge core_clk);
    ctl_tx_valid = 1;
    ctl_tx_type = kind;
    ctl_tx_arg = argument;
    @(negedge core_clk);
    ctl_tx_valid = 0;
  endtask

  // Words the image sent to the modem since the last call, with the ACKs it carried dropped.
  function automatic int copies_of(logic [7:0] kind, output logic [63:0] last);
    int count = 0;
    while (modem_rx.words.size() != 0) begin
      logic [63:0] word = modem_rx.words.pop_front();
      void'(modem_rx.word_times.pop_front());
      check(control_word_good(word), $sformatf("word %016h from the image fails its CRC", word));
      if (word[55:48] == kind) begin
        count++;
        last = word;
      end
    end
    return count;
  endfunction

  // SCENARIO
  initial begin
    logic [63:0] word;
    int count;
    int previous;
    modem_tx.skew = '{0, 9, 23, 38};
    modem_tx.started = 1;
    #(300.0);
    board_reset_n = 1;
    wait (!core_reset && !mdm_tx_reset && !mdm_rx_reset);
    #(20_000.0);

    // FRAMES BOTH WAYS
    source_on = 1;
    send_frames(8, 0);
    #(200_000.0);
    check(modem_rx.errors() == 0, {"clean transmit: ", modem_rx.summary()});
    check(modem_rx.frames_received >= 8, $sformatf("%0d frames at the modem", modem_rx.frames_received));
    for (int i = 0; i < modem_rx.frames.size(); i++) begin
      tb_frame frame;
      logic [31:0] first;
      frame = modem_rx.frames[i];
      first = frame.field32(0);
      for (int w = 0; w < frame.bytes.size() / 4; w++)
        if (frame.field32(4 * w) != pattern(first[31:24], w)) begin
          check(0, $sformatf("frame %0d word %0d at the modem", i, w));
          break;
        end
      check(frame.bytes.size() == PAYLOAD_BYTES[first[31:24] % PROFILES],
            $sformatf("frame %0d of %0d bytes at the modem", i, frame.bytes.size()));
    end
    check(frames_taken == 8 && frames_bad == 0 && starts == 8,
          $sformatf("receive: %0d good, %0d bad frames, %0d starts", frames_taken, frames_bad, starts));
    check(code_errors == 0 && disparity_errors == 0 && framing_errors == 0 && !link_down,
          "receive counters after clean frames");

    // CONTROL WORDS TOWARD THE MODEM
    // The modem holds back its ACK, so the word must come again every 8 us, then stop.
    void'(copies_of(MSG_CONFIRM, word));
    offer_message(MSG_CONFIRM, 40'h03_0000_1234);
    #(60_000.0);
    count = copies_of(MSG_CONFIRM, word);
    check(count >= 5 && count <= 9, $sformatf("%0d copies of an unacknowledged word in 60 us", count));
    check(!ctl_tx_ready, "ctl_tx_ready while a message is in flight");
    modem_tx.send_word(control_word(8'h40, MSG_ACK, {word[63:56], 32'h0}));
    wait (ctl_tx_acked);
    #(30_000.0);
    count = copies_of(MSG_CONFIRM, word);
    check(count <= 1, $sformatf("%0d copies after the ACK", count));
    check(ctl_tx_ready, "ctl_tx_ready after the ACK");
    offer_message(MSG_CANCEL, 40'h00_0000_1234);
    #(20_000.0);
    count = copies_of(MSG_CANCEL, word);
    check(count >= 1 && word[63:56] == 8'h01, $sformatf("second message with sequence number %0d", word[63:56]));
    modem_tx.send_word(control_word(8'h41, MSG_ACK, {word[63:56], 32'h0}));

    // CONTROL WORDS FROM THE MODEM
    // Three copies of one word are delivered once and each is acknowledged; a bad word is dropped.
    previous = delivered;
    for (int i = 0; i < 3; i++) modem_tx.send_word(control_word(8'h50, MSG_REQUEST, 40'h02_0000_0000));
    modem_tx.send_word(control_word(8'h51, MSG_ACCEPT, 40'h00_0000_1234) ^ 64'h10);
    modem_tx.send_word(control_word(8'h52, MSG_ACCEPT, 40'h00_0000_1234));
    #(40_000.0);
    check(delivered - previous == 2, $sformatf("%0d words delivered of one repeated, one bad and one good", delivered - previous));
    check(delivered_type.size() >= 2 && delivered_type[$ - 1] == MSG_REQUEST && delivered_type[$] == MSG_ACCEPT,
          "delivered types");
    check(crc_errors >= 1, "bad word not counted");
    count = copies_of(MSG_ACK, word);
    check(count == 4, $sformatf("%0d ACKs for four good copies", count));

    // LINK MESSAGES
    modem_tx.send_word(control_word(8'h60, MSG_LINK, 40'h00_0000_0000));
    #(20_000.0);
    check(!modem_link_up && link_down, "LINK down not followed");
    modem_tx.send_word(control_word(8'h61, MSG_LINK, 40'h01_0000_0000));
    #(20_000.0);
    check(modem_link_up && !link_down, "LINK up not followed");

    // LANE FAULTS
    previous = disparity_errors;
    modem_tx.flip_disparity[1] = 1;
    #(5_000.0);
    check(disparity_errors > previous, "disparity error not counted");
    previous = realigns;
    modem_tx.slip[2] = 1;
    #(20_000.0);
    check(realigns > previous, "bit slip not realigned");
    frames_taken = 0;
    frames_bad = 0;
    send_frames(4, 8);
    #(100_000.0);
    check(frames_taken == 4, $sformatf("%0d of 4 frames after the slip", frames_taken));

    // FORWARDED CLOCK LOSS
    modem_tx.clock_stopped = 1;
    #(3_000.0);
    check(clock_lost && link_down, "clock loss not declared within 3 us");
    modem_tx.clock_stopped = 0;
    #(20_000.0);
    check(!clock_lost, "clock loss not cleared");
    frames_taken = 0;
    send_frames(4, 12);
    #(100_000.0);
    check(frames_taken == 4 && !link_down, $sformatf("%0d of 4 frames after the clock returned", frames_taken));

    // BACK TO BACK
    // The receiver takes the transmitter's own lanes. The frames from the frame source must come
    // back whole.
    loopback = 1;
    #(50_000.0);
    frames_taken = 0;
    frames_bad = 0;
    #(1_000_000.0);
    check(frames_taken >= 7 && frames_bad == 0,
          $sformatf("back to back: %0d good and %0d bad frames in 1 ms", frames_taken, frames_bad));

    // UNDERRUN
    previous = underruns;
    stall_word = 150;
    #(300_000.0);
    check(underruns == 16'(previous + 1), $sformatf("%0d underruns after one stalled frame", underruns - previous));

    // Every 16-bit count must equal the sum of its increments.
    #(10_000.0);
    check(reported_sum('h10B) == code_errors && reported_sum('h10E) == disparity_errors &&
          reported_sum('h106) == realigns && reported_sum('h107) == deskew_losses &&
          reported_sum('h10F) == framing_errors && reported_sum('h112) == underruns,
          $sformatf("increments code %0d, disparity %0d, realign %0d, deskew %0d, framing %0d, underrun %0d",
                    reported_sum('h10B), reported_sum('h10E), reported_sum('h106), reported_sum('h107),
                    reported_sum('h10F), reported_sum('h112)));
    check(reported.size() <= 6, $sformatf("reports to %0d counters", reported.size()));

    $display("%s", modem_rx.summary());
    $display("link rx: code %0d, disparity %0d, realign %0d, deskew %0d, framing %0d; control CRC %0d, repeats %0d; tx underruns %0d",
             code_errors, disparity_errors, realigns, deskew_losses, framing_errors, crc_errors, repeats, underruns);
    $display("%s tb_link_lanes: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
