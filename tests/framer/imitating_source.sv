// ESF line whose payload carries a steady copy of the FPS pattern at a false phase.
module imitating_source
  import framed_line_pkg::*;
#(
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

  // LINE CLOCK
  logic advance;

  line_clock #(.CLOCK_MHZ(CLOCK_MHZ), .OFFSET_PPM(OFFSET_PPM)) line (
    .clk, .ds1(1'b1), .run(1'b1), .rdata, .rclk, .advance, .bit_valid, .bit_value, .index);

  // FRAME STATE
  logic [14:0] prbs = 15'h7FFF ^ 15'(SEED * 977);
  logic [5:0]  crc_sum = '0, crc_sent = '0;
  int          position = -1, frame = 0, link_bit = 0;

  // The CRC-6 covers the imitation as sent, so the true phase checks and the false one does not.
  function automatic logic next_bit();
    logic sent;
    next_position(position, frame, 193, 24);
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

  initial rdata = 1;

  always @(posedge clk)
    if (advance) rdata <= next_bit();

endmodule
