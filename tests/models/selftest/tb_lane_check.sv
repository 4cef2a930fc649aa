// Runs the modem link models back to back, clean and then with each lane fault planted.
module tb_lane_check;
  import tb_pkg::*;

  logic [3:0] lane;
  logic fclk;
  int failures = 0;

  tb_link_tx #(.OFFSET_PPM(80.0)) transmitter (.lane(lane), .fclk(fclk));
  tb_link_rx #(.NAME("lane check")) receiver (.lane(lane), .fclk(fclk));

  function automatic tb_frame make_frame(int profile, int seed);
    tb_frame frame = new();
    for (int i = 0; i < PAYLOAD_BYTES[profile]; i++) frame.bytes.push_back(8'(seed * 131 + i * 7));
    frame.release_ns = 0.0;
    return frame;
  endfunction

  task automatic send_and_check(int profile, int seed, bit expect_clean);
    tb_frame sent = make_frame(profile, seed);
    tb_frame got;
    logic [63:0] word = control_word(8'(seed), MSG_LINK, 40'h0100000000);
    receiver.frames.delete();
    receiver.words.delete();
    transmitter.send_word(word);
    transmitter.send_frame(sent);
    fork
      begin
        wait (receiver.frames.size() != 0);
        got = receiver.frames.pop_front();
        if (expect_clean && (got.bytes != sent.bytes || got.errored)) begin
          $display("FAIL frame %0d corrupted", seed);
          failures++;
        end
      end
      begin
        #(200_000.0);
        if (expect_clean) begin
          $display("FAIL frame %0d not received", seed);
          failures++;
        end
      end
    join_any
    disable fork;
    #(2000.0);
    if (expect_clean && (receiver.words.size() == 0 || receiver.words[0] != word)) begin
      $display("FAIL control word %0d lost or corrupted", seed);
      failures++;
    end
  endtask

  task automatic expect_seen(string what, int count);
    if (count == 0) begin
      $display("FAIL %s not seen", what);
      failures++;
    end else $display("seen: %s (%0d)", what, count);
  endtask

  initial begin
    transmitter.skew = '{0, 9, 23, 38};
    transmitter.started = 1;
    #(2000.0);

    for (int p = 0; p < PROFILES; p++) send_and_check(p, p, 1);
    if (receiver.errors() != 0 || receiver.max_skew_symbols < 3) begin
      $display("FAIL clean run: %s", receiver.summary());
      failures++;
    end

    // PLANTED FAULTS
    transmitter.flip_disparity[2] = 1;
    send_and_check(7, 20, 0);
    expect_seen("disparity error", receiver.disparity_errors);
    transmitter.bad_code[1] = 1;
    send_and_check(7, 21, 0);
    expect_seen("code error", receiver.code_errors);
    transmitter.slip[3] = 1;
    send_and_check(7, 22, 0);
    send_and_check(7, 23, 0);
    expect_seen("comma realignment after a bit slip", receiver.realigns);

    // After a clock stop the stream resumes and must be clean again.
    transmitter.clock_stopped = 1;
    #(3000.0);
    transmitter.clock_stopped = 0;
    send_and_check(6, 30, 0);
    send_and_check(5, 31, 1);

    $display("%s", receiver.summary());
    $display("%s tb_lane_check: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
