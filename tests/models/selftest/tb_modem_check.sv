// Drives the modem model from two behavioral images, through profile steps and then planted faults.
module image_stub #(
  parameter string NAME = "A",
  parameter real OFFSET_PPM = 0.0
) (
  output logic [3:0] tx_lane,
  output logic       tx_fclk,
  input  logic [3:0] rx_lane,
  input  logic       rx_fclk
);
  import tb_pkg::*;

  tb_link_tx #(.OFFSET_PPM(OFFSET_PPM)) transmitter (.lane(tx_lane), .fclk(tx_fclk));
  tb_link_rx #(.NAME({"image ", NAME, " receive"})) receiver (.lane(rx_lane), .fclk(rx_fclk));

  logic [31:0] frame_number = 32'hFFFF_FFF0;
  int profile = 0;
  int next_profile = -1;
  logic [31:0] switch_frame;
  bit announced = 0;
  bit confirming = 0;
  logic [7:0] sequence_number = 0;
  bit oversize_next = 0;
  bit skip_number = 0;
  int frames_received = 0;
  int errors = 0;
  logic [31:0] last_received;

  function automatic tb_frame build(logic [31:0] number);
    tb_frame frame = new();
    int length = PAYLOAD_BYTES[oversize_next ? 0 : profile];
    logic [15:0] crc = 16'hFFFF;
    logic [111:0] header;
    header = {number, 4'(profile), 4'(announced ? next_profile : profile), switch_frame[15:0],
              announced, 7'b0, 48'h0};
    for (int i = 13; i >= 0; i--) frame.bytes.push_back(header[8 * i +: 8]);
    for (int i = 0; i < 14; i++) crc = crc16_byte(crc, frame.bytes[i]);
    frame.bytes.push_back(crc[15:8]);
    frame.bytes.push_back(crc[7:0]);
    for (int i = HEADER_BYTES; i < length; i++) frame.bytes.push_back(8'(number * 7 + i));
    frame.release_ns = 0.0;
    oversize_next = 0;
    return frame;
  endfunction

  function automatic void send(logic [7:0] kind, logic [39:0] argument);
    transmitter.send_word(control_word(sequence_number, kind, argument));
    sequence_number++;
  endfunction

  // FRAME TIMER
  initial begin
    real next_tick;
    transmitter.started = 1;
    next_tick = 20_000.0;
    forever begin
      next_tick += FRAME_NS / (1.0 + OFFSET_PPM * 1.0e-6);
      #(next_tick - $realtime);
      frame_number++;
      if (skip_number) begin
        frame_number++;
        skip_number = 0;
      end
      if (announced && frame_number == switch_frame) begin
        profile = next_profile;
        announced = 0;
      end
      transmitter.send_frame(build(frame_number));
    end
  end

  // HANDSHAKE
  initial forever begin
    @(receiver.word_event);
    while (receiver.words.size() != 0) begin
      logic [63:0] word;
      logic [7:0] kind;
      word = receiver.words.pop_front();
      kind = word[55:48];
      void'(receiver.word_times.pop_front());
      if (!control_word_good(word)) continue;
      if (kind != MSG_ACK) send(MSG_ACK, {word[63:56], 32'h0});
      if (kind == MSG_REQUEST && !announced && !confirming) begin
        confirming = 1;
        next_profile = word[47:40];
        switch_frame = frame_number + 32;
        send(MSG_CONFIRM, {word[47:40], switch_frame});
      end
      if (kind == MSG_ACCEPT && word[39:8] == switch_frame && $signed(switch_frame - frame_number) >= 16) begin
        announced = 1;
        confirming = 0;
      end
    end
  end

  // FAR FRAMES
  initial forever begin
    @(receiver.frame_event);
    while (receiver.frames.size() != 0) begin
      tb_frame frame;
      logic [31:0] number;
      frame = receiver.frames.pop_front();
      number = frame.field32(0);
      frames_received++;
      if (frames_received > 1 && number != last_received + 1) begin
        $display("image %s: frame %0d after %0d", NAME, number, last_received);
        errors++;
      end
      last_received = number;
      for (int i = HEADER_BYTES; i < frame.bytes.size(); i++)
        if (frame.bytes[i] != 8'(number * 7 + i)) begin
          $display("image %s: frame %0d byte %0d", NAME, number, i);
          errors++;
          break;
        end
    end
  end
endmodule

module tb_modem_check;
  import tb_pkg::*;

  logic [3:0] a_tx_lane, a_rx_lane, b_tx_lane, b_rx_lane;
  logic a_tx_fclk, a_rx_fclk, b_tx_fclk, b_rx_fclk;
  int failures = 0;

  image_stub #(.NAME("A"), .OFFSET_PPM(50.0)) image_a (
    .tx_lane(a_tx_lane), .tx_fclk(a_tx_fclk), .rx_lane(a_rx_lane), .rx_fclk(a_rx_fclk));
  image_stub #(.NAME("B"), .OFFSET_PPM(-50.0)) image_b (
    .tx_lane(b_tx_lane), .tx_fclk(b_tx_fclk), .rx_lane(b_rx_lane), .rx_fclk(b_rx_fclk));
  tb_modem modem (.*);

  function automatic void expect_violation(string what, int previous);
    if (modem.violations == previous) begin
      $display("FAIL %s not flagged", what);
      failures++;
    end else $display("seen: %s flagged (%s)", what, modem.last_violation);
  endfunction

  initial begin
    int previous;
    modem.latency_ns[0][1] = 900_000.0;
    modem.latency_ns[0][7] = 100_000.0;
    #(1.0e6);
    modem.request(0, 1);
    modem.request(1, 7);
    #(4.0e6);
    modem.request(0, 7);
    modem.request(1, 0);
    #(5.5e6);
    if (modem.violations != 0 || modem.link_errors() != 0 || image_a.errors + image_b.errors != 0 ||
        modem.switches[0] != 2 || modem.switches[1] != 2 || image_b.frames_received < 60) begin
      $display("FAIL clean run: %0d violations, %s", modem.violations, modem.first_violation);
      failures++;
    end
    $display("%s", modem.summary(0));
    $display("%s", modem.summary(1));

    // PLANTED FAULTS
    previous = modem.violations;
    image_a.oversize_next = 1;
    #(300_000.0);
    expect_violation("a 7,808-byte frame in profile 7", previous);
    previous = modem.violations;
    image_b.skip_number = 1;
    #(300_000.0);
    expect_violation("a skipped frame number", previous);
    previous = modem.violations;
    image_b.transmitter.send_word(control_word(8'h55, MSG_CANCEL, 40'h0) ^ 64'h1);
    #(300_000.0);
    expect_violation("a control word with a bad CRC", previous);

    $display("%s tb_modem_check: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
