// Control-word copies on the lanes while radio frames hold the transmitter, against the far end's ACK.
`timescale 1ns / 1ps
module tb_link_repeats;
  import tb_pkg::*;

  // Copies of one message must leave at least REPEAT_NS - SLOT_NS apart. No copy may leave later
  // than ACK_ALLOWANCE_NS after its ACK was delivered: the receive crossing and CRC stage of
  // link_control (about 8 core cycles), the transmit crossing and column slot (about 10 word
  // clocks) and one control word already under way (3 columns).
  localparam real REPEAT_NS = 8000.0;
  localparam real SLOT_NS = 100.0;
  localparam real ACK_ALLOWANCE_NS = 400.0;
  localparam real BACK_TO_BACK_NS = 1000.0;
  localparam real WITHHELD_NS = 400_000.0;   // from acceptance, lands 35 us into the third frame after

  // CLOCKS AND RESETS
  logic core_clk, tx_word_clk, rx_word_clk;
  tb_clock #(.FREQUENCY_HZ(75.0e6), .OFFSET_PPM(30.0)) core_source (.clk(core_clk));
  tb_clock #(.FREQUENCY_HZ(62.5e6), .OFFSET_PPM(-20.0), .START_NS(1.3)) tx_source (.clk(tx_word_clk));
  tb_clock #(.FREQUENCY_HZ(62.5e6), .OFFSET_PPM(35.0), .START_NS(5.1)) rx_source (.clk(rx_word_clk));

  bit reset_request = 1;
  logic rst = 1, tx_rst = 1, rx_rst = 1;
  always @(posedge core_clk) rst <= reset_request;
  always @(posedge tx_word_clk) tx_rst <= reset_request;
  always @(posedge rx_word_clk) rx_rst <= reset_request;

  // UNITS
  logic        frame_valid, frame_ready, frame_sof, frame_eof;
  logic [31:0] frame_data;
  logic [9:0]  frame_level;
  logic        count_valid;
  logic [8:0]  count_index;
  logic [15:0] count_amount;
  logic        tx_word_valid, tx_word_ready;
  logic [63:0] tx_word;
  logic [15:0] tx_lane_bits, frames_sent, underruns, stray_words;

  logic        ctl_tx_valid = 0, ctl_tx_ready, ctl_tx_acked, ctl_rx_valid;
  logic [7:0]  ctl_tx_type = 0, ctl_rx_type;
  logic [39:0] ctl_tx_arg = 0, ctl_rx_arg;
  logic        modem_link_up;
  logic [15:0] crc_errors, repeats;
  logic        rx_word_valid = 0, rx_word_error = 0;
  logic [63:0] rx_word = 0;

  link_control control (
    .core_clk, .rst, .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg, .ctl_tx_acked,
    .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg, .modem_link_up, .crc_errors, .repeats,
    .tx_word_clk, .tx_rst, .tx_word_valid, .tx_word_ready, .tx_word,
    .rx_word_clk, .rx_rst, .rx_word_valid, .rx_word, .rx_word_error
  );

  mdm_link_tx link_tx (
    .core_clk, .rst, .frame_valid, .frame_ready, .frame_data, .frame_sof, .frame_eof, .frame_level,
    .count_valid, .count_ready(1'b1), .count_index, .count_amount,
    .tx_word_clk, .tx_rst, .ctl_valid(tx_word_valid), .ctl_ready(tx_word_ready), .ctl_word(tx_word),
    .tx_lane_bits, .frames_sent, .underruns, .stray_words
  );

  // Disparity is judged by its own bench, so it is only counted here.
  tb_lane_monitor #(.NAME("lanes"), .JUDGE_DISPARITY(0)) monitor (.clk(tx_word_clk), .rst(tx_rst), .lane_bits(tx_lane_bits));

  int failures = 0;

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
      failures++;
    end
  endfunction

  // FRAME SOURCE
  // A frame of profile 0 (1,952 words, 78 us on the link) at every frame tick.
  tb_frame_source #(.PROFILE(0), .DATA("count")) source (
    .core_clk, .rst, .enable(1'b1), .frame_ready, .frame_valid, .frame_sof, .frame_eof, .frame_data
  );

  // FAR END, TOWARD THE DEVICE
  // Words reach link_control's receive port at least eight word clocks apart. A word counts as
  // delivered at the edge that takes it.
  logic [63:0] to_device [$];
  logic [63:0] delivered_word;
  real delivered_ns;
  event delivered;

  initial forever begin
    @(posedge rx_word_clk);
    if (to_device.size() != 0 && !rx_rst) begin
      delivered_word = to_device.pop_front();
      rx_word <= delivered_word;
      rx_word_valid <= 1;
      @(posedge rx_word_clk);
      delivered_ns = $realtime;
      ->delivered;
      rx_word_valid <= 0;
      repeat (7) @(posedge rx_word_clk);
    end
  end

  // The far end repeats each of its messages every 8 us until our ACK of it is on the lanes.
  logic [7:0] far_sequence = 8'h20;
  bit far_acked [256];

  task automatic far_send(logic [7:0] kind, logic [39:0] argument);
    logic [7:0] number = far_sequence++;
    far_acked[number] = 0;
    while (!far_acked[number]) begin
      to_device.push_back(control_word(number, kind, argument));
      #(REPEAT_NS);
    end
  endtask

  // FAR END, FROM THE DEVICE
  // Every copy of a message is logged with the end of its K28.0 column. Once the first copy is
  // seen, the far end ACKs it 1 us later, 30 us into the next frame that starts, or 400 us
  // after the CONFIRM was accepted, by the message's ack_rule.
  typedef enum {ACK_SOON, ACK_NEXT_FRAME, ACK_WITHHELD} ack_rule_t;

  bit known [256];
  ack_rule_t ack_rule [256];
  real accepted_ns [256];
  real copies_ns [256][$];
  int copies_behind_frame [256];
  bit acked [256];
  real ack_ns [256];
  int copies_total = 0;
  int words_late = 0, words_close = 0, words_back_to_back = 0;
  real frame_end_ns = 0.0;

  always @(negedge monitor.in_frame) frame_end_ns = $realtime;

  task automatic acknowledge(logic [7:0] number);
    logic [63:0] word;
    case (ack_rule[number])
      ACK_SOON: #(1_000.0);
      ACK_NEXT_FRAME: begin
        wait (!monitor.in_frame);
        wait (monitor.in_frame);
        #(30_000.0);
      end
      ACK_WITHHELD: #(accepted_ns[number] + WITHHELD_NS - $realtime);
    endcase
    if (ack_rule[number] != ACK_SOON)
      check(monitor.in_frame, $sformatf("the ACK of sequence %0d comes outside a frame", number));
    word = control_word(8'h60 + number, MSG_ACK, {number, 32'h0});
    to_device.push_back(word);
    do @(delivered); while (delivered_word != word);
    ack_ns[number] = delivered_ns;
    acked[number] = 1;
  endtask

  initial forever begin
    logic [63:0] word;
    real at, gap;
    logic [7:0] number;
    int copy;
    wait (monitor.words.size() != 0);
    word = monitor.words.pop_front();
    at = monitor.word_times.pop_front();
    number = word[63:56];
    if (!control_word_good(word)) check(0, $sformatf("word %016h from the device fails its CRC", word));
    else if (word[55:48] == MSG_ACK) far_acked[word[47:40]] = 1;
    else if (!known[number]) check(0, $sformatf("copy of sequence %0d, which was never accepted", number));
    else begin
      copy = copies_ns[number].size();
      if (copy != 0) begin
        gap = at - copies_ns[number][copy - 1];
        if (gap < BACK_TO_BACK_NS) begin
          words_back_to_back++;
          check(0, $sformatf("sequence %0d: copies %0d and %0d left back to back, %0.3f us apart", number, copy,
                             copy + 1, gap / 1000.0));
        end else if (gap < REPEAT_NS - SLOT_NS) begin
          words_close++;
          check(0, $sformatf("sequence %0d: copy %0d left %0.3f us after copy %0d", number, copy + 1, gap / 1000.0, copy));
        end
      end
      if (at - frame_end_ns < BACK_TO_BACK_NS) copies_behind_frame[number]++;
      if (acked[number] && at > ack_ns[number] + ACK_ALLOWANCE_NS) begin
        words_late++;
        check(0, $sformatf("sequence %0d: copy %0d left %0.3f us after its ACK was delivered", number, copy + 1,
                           (at - ack_ns[number]) / 1000.0));
      end
      copies_ns[number].push_back(at);
      copies_total++;
      if (copy == 0)
        fork
          automatic logic [7:0] first = number;
          acknowledge(first);
        join_none
    end
  end

  // HANDSHAKE STAND-IN
  // Every REQUEST delivered is answered at once with a CONFIRM. The repeats counter is read
  // when a message is accepted and when its ctl_tx_acked pulse comes, which gives the repeats
  // counted for that message alone.
  logic [7:0] next_number = 0;
  int requests_delivered = 0, acked_pulses = 0;
  ack_rule_t rule_next = ACK_SOON;
  int repeats_at_accept [256];
  int repeats_at_ack [256];

  always @(posedge core_clk) begin
    if (ctl_tx_acked) begin
      acked_pulses++;
      repeats_at_ack[8'(next_number - 1)] = int'(repeats);
    end
    if (ctl_tx_valid && ctl_tx_ready) begin
      known[next_number] = 1;
      accepted_ns[next_number] = $realtime;
      ack_rule[next_number] = rule_next;
      repeats_at_accept[next_number] = int'(repeats);
      check(monitor.in_frame, $sformatf("CONFIRM %0d accepted outside a frame", next_number));
      next_number++;
      ctl_tx_valid <= 0;
    end
    if (ctl_rx_valid && ctl_rx_type == MSG_REQUEST) begin
      requests_delivered++;
      ctl_tx_valid <= 1;
      ctl_tx_type <= MSG_CONFIRM;
      ctl_tx_arg <= {ctl_rx_arg[39:32], 32'(requests_delivered)};
    end
  end

  // SCENARIO
  // Each REQUEST reaches the device 10 us into a frame, so its CONFIRM waits behind that frame.
  task automatic step(logic [7:0] profile, ack_rule_t rule);
    int earlier;
    wait (!monitor.in_frame);
    wait (monitor.in_frame);
    #(10_000.0);
    earlier = next_number;
    rule_next = rule;
    fork far_send(MSG_REQUEST, {profile, 32'h0}); join_none
    wait (next_number == 8'(earlier + 1));
    wait (acked_pulses == earlier + 1 && acked[earlier]);
  endtask

  initial begin
    int repeats_expected;
    repeat (20) @(posedge core_clk);
    reset_request = 0;

    // ACK at once, then an ACK that reaches the device while a later frame goes out
    step(8'd3, ACK_SOON);
    step(8'd1, ACK_NEXT_FRAME);

    // ACK withheld across three frames, so copies wait behind each of them
    step(8'd6, ACK_WITHHELD);
    wait (!monitor.in_frame);
    #(20_000.0);

    check(next_number == 3 && requests_delivered == 3,
          $sformatf("%0d CONFIRMs for %0d REQUESTs delivered", next_number, requests_delivered));
    check(acked_pulses == 3 && ctl_tx_ready, $sformatf("%0d ctl_tx_acked pulses for 3 messages", acked_pulses));
    check(copies_behind_frame[2] >= 3,
          $sformatf("sequence 2: %0d copies left right after a frame, 3 or more expected", copies_behind_frame[2]));
    repeats_expected = copies_total - int'(next_number);
    check(int'(repeats) >= repeats_expected && int'(repeats) <= copies_total,
          $sformatf("repeats counter reads %0d for %0d copies of %0d messages", repeats, copies_total, next_number));

    // A copy that falls due as its ACK arrives is counted and never sent, so each message may
    // count one repeat more than its copies sent again, and no more.
    for (int n = 0; n < int'(next_number); n++) begin
      int counted, sent_again;
      counted = repeats_at_ack[n] - repeats_at_accept[n];
      sent_again = copies_ns[n].size() - 1;
      check(counted >= sent_again && counted <= sent_again + 1,
            $sformatf("sequence %0d: repeats rose by %0d for %0d copies sent again", n, counted, sent_again));
    end

    failures += monitor.verdict();
    $display("%s", monitor.summary());
    for (int n = 0; n < int'(next_number); n++) begin
      string times;
      times = "";
      foreach (copies_ns[n][i]) times = {times, $sformatf(" %0.3f", copies_ns[n][i] / 1000.0)};
      $display("sequence %0d accepted at %0.3f us, ACK delivered at %0.3f us, repeats %0d, copies at%s", n,
               accepted_ns[n] / 1000.0, ack_ns[n] / 1000.0, repeats_at_ack[n] - repeats_at_accept[n], times);
    end
    $display("%0d copies, %0d too close, %0d back to back, %0d after the ACK, repeats counter %0d, %0d frames on the lanes",
             copies_total, words_close, words_back_to_back, words_late, repeats, monitor.frames);
    $display("%s tb_link_repeats: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL tb_link_repeats: scenario did not finish within 2 ms");
    $finish;
  end
endmodule
