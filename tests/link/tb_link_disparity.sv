// Running disparity of the link transmitter's lanes from every reset comma on, at power-up and in traffic.
`timescale 1ns / 1ps
module tb_link_disparity;
  import tb_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk, tx_word_clk;
  tb_clock #(.FREQUENCY_HZ(75.0e6), .OFFSET_PPM(-30.0)) core_source (.clk(core_clk));
  tb_clock #(.FREQUENCY_HZ(62.5e6), .OFFSET_PPM(45.0), .START_NS(2.7)) word_source (.clk(tx_word_clk));

  bit core_request = 1, tx_request = 1;
  logic rst = 1, tx_rst = 1;
  always @(posedge core_clk) rst <= core_request;
  always @(posedge tx_word_clk) tx_rst <= tx_request;

  // TRANSMITTER
  logic        frame_valid, frame_ready, frame_sof, frame_eof;
  logic [31:0] frame_data;
  logic [9:0]  frame_level;
  logic        count_valid;
  logic [8:0]  count_index;
  logic [15:0] count_amount;
  logic        ctl_valid = 0, ctl_ready;
  logic [63:0] ctl_word = 0;
  logic [15:0] tx_lane_bits, frames_sent, underruns, stray_words;

  mdm_link_tx dut (
    .core_clk, .rst, .frame_valid, .frame_ready, .frame_data, .frame_sof, .frame_eof, .frame_level,
    .count_valid, .count_ready(1'b1), .count_index, .count_amount,
    .tx_word_clk, .tx_rst, .ctl_valid, .ctl_ready, .ctl_word,
    .tx_lane_bits, .frames_sent, .underruns, .stray_words
  );

  tb_lane_monitor #(.NAME("lanes")) monitor (.clk(tx_word_clk), .rst(tx_rst), .lane_bits(tx_lane_bits));

  // FRAME SOURCE
  // One frame per 9,375 core cycles, stepping through the profiles, with words that run
  // through every byte value on every lane.
  tb_frame_source #(.DATA("random")) source (
    .core_clk, .rst, .enable(1'b1), .frame_ready, .frame_valid, .frame_sof, .frame_eof, .frame_data
  );

  // CONTROL WORDS
  // A random word is offered 0.5 to 4 us after the last one left, and also in the first cycle
  // after each reset.
  int words_offered = 0, word_gap = 0;

  always @(posedge tx_word_clk) begin
    if (tx_rst) word_gap = 0;
    else if (ctl_valid && ctl_ready) begin
      words_offered++;
      word_gap = $urandom_range(250, 30);
    end else if (word_gap != 0) word_gap--;
    ctl_valid <= word_gap == 0;
    if (!ctl_valid || ctl_ready) ctl_word <= {$urandom, $urandom};
  end

  // SCENARIO
  int failures = 0;

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
      failures++;
    end
  endfunction

  task automatic transmit_reset(int cycles);
    @(posedge tx_word_clk);
    tx_request <= 1;
    repeat (cycles) @(posedge tx_word_clk);
    tx_request <= 0;
  endtask

  initial begin
    int resets_planned = 1;
    repeat (20) @(posedge core_clk);
    core_request <= 0;
    repeat (7) @(posedge tx_word_clk);
    tx_request <= 0;
    #(300_000.0);

    // reset inside a frame
    wait (monitor.in_frame);
    #(20_000.0);
    transmit_reset(5);
    resets_planned++;
    #(150_000.0);

    // reset inside a control word, after its K28.0 column
    wait (monitor.in_word);
    transmit_reset(1);
    resets_planned++;
    #(60_000.0);

    // one-cycle reset between frames
    wait (!monitor.in_frame);
    #(5_000.0);
    transmit_reset(1);
    resets_planned++;
    #(60_000.0);

    // reset of 2 us, and another three cycles after it
    transmit_reset(125);
    repeat (3) @(posedge tx_word_clk);
    transmit_reset(2);
    resets_planned += 2;
    #(200_000.0);

    // A core reset in mid-frame cuts the frame but leaves the lanes running, so the check goes
    // on without a new comma.
    wait (monitor.in_frame);
    #(10_000.0);
    @(posedge core_clk);
    core_request <= 1;
    repeat (4) @(posedge core_clk);
    core_request <= 0;
    #(300_000.0);

    check(monitor.resets == resets_planned,
          $sformatf("%0d releases seen on the lanes, %0d planned", monitor.resets, resets_planned));
    check(monitor.symbols_checked[0] > 25_000, $sformatf("%0d symbols checked", monitor.symbols_checked[0]));
    check(monitor.frames >= 6 && monitor.words_seen >= 50,
          $sformatf("%0d frames and %0d control words seen", monitor.frames, monitor.words_seen));
    failures += monitor.verdict();
    $display("%s", monitor.summary());
    $display("disparity errors by lane %0d %0d %0d %0d, %0d frames offered, %0d sent, %0d underruns, %0d words offered",
             monitor.disparity_errors[0], monitor.disparity_errors[1], monitor.disparity_errors[2],
             monitor.disparity_errors[3], source.frames_offered, frames_sent, underruns, words_offered);
    $display("%s tb_link_disparity: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
