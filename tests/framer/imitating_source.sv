// ESF line whose payload carries a steady copy of the FPS pattern at a false phase.
module imitating_source #(
  parameter real CLOCK_MHZ = 75.0,
  parameter real OFFSET_PPM = 0.0,
  parameter int  SEED = 1,
  parameter int  IMITATION_POSITION = 0,   // payload bit 1 to 192 of the imitating frames, 0 for none
  parameter int  IMITATION_FRAME = 0,      // the frames whose number modulo 4 is this carry it
  parameter int  IMITATION_SHIFT = 0       // pattern bit of the first imitating frame
) (
  input  logic   clk,
  output logic   rclk,
  output logic   rdata,
  output logic   bit_valid,
  output logic   bit_value,
  output longint index
);

  localparam logic [5:0] FPS = 6'b001011;
  localparam logic [7:0] FLAG = 8'h7E;

  // LINE CLOCK
  longint unsigned step;
  logic [31:0] phase = '0;
  logic [32:0] sum;

  initial step = longint'(1.544 * (1.0 + OFFSET_PPM * 1.0e-6) / CLOCK_MHZ * 4294967296.0);

  assign sum = {1'b0, phase} + step[32:0];
  assign rclk = phase[31];

  // FRAME STATE
  logic [14:0] prbs = 15'h7FFF ^ 15'(SEED * 977);
  logic [5:0]  crc_sum = '0, crc_sent = '0;
  int          position = -1, frame = 0, link_bit = 0;

  function automatic logic [5:0] crc6_step(logic [5:0] crc, logic data);
    return {crc[4:0], 1'b0} ^ ((data ^ crc[5]) ? 6'b000011 : 6'b000000);
  endfunction

  // The CRC-6 covers the imitation as sent, so the true phase checks and the false one does not.
  function automatic logic next_bit();
    logic sent;
    position++;
    if (position == 193) begin
      position = 0;
      frame = (frame + 1) % 24;
    end
    if (position == 0 && frame == 0) begin
      crc_sent = crc_sum;
      crc_sum = '0;
    end

    if (position == 0) begin
      if (frame % 2 == 0) begin
        sent = FLAG[7 - link_bit % 8];
        link_bit++;
      end else if (frame % 4 == 1) sent = crc_sent[5 - frame / 4];
      else sent = FPS[5 - frame / 4];
    end else if (position == IMITATION_POSITION && frame % 4 == IMITATION_FRAME) begin
      sent = FPS[5 - (frame / 4 + IMITATION_SHIFT) % 6];
    end else begin
      prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
      sent = prbs[0];
    end
    crc_sum = crc6_step(crc_sum, position == 0 ? 1'b1 : sent);
    return sent;
  endfunction

  initial begin
    rdata = 1;
    index = -1;
    bit_valid = 0;
    bit_value = 1;
  end

  always @(posedge clk) begin
    bit_valid <= 1'b0;
    phase <= sum[31:0];
    if (sum[32]) begin
      rdata <= next_bit();
      index <= index + 1;
    end
    if (!phase[31] && sum[31]) begin
      bit_valid <= 1'b1;
      bit_value <= rdata;
    end
  end

endmodule
