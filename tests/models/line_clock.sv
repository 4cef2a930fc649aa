// Bit clock of a line source, from an NCO on clk.
module line_clock #(
  parameter real CLOCK_MHZ = 75.0,
  parameter real OFFSET_PPM = 0.0
) (
  input  logic   clk,
  input  logic   ds1,            // 1.544 Mb/s, else 2.048 Mb/s
  input  logic   run,            // low stops the clock where it stands
  input  logic   rdata,
  output logic   rclk,
  output logic   advance,        // the source puts its next bit on rdata in this cycle
  output logic   bit_valid,
  output logic   bit_value,
  output longint index           // of the bit on rdata, from 0
);

  // NCO
  longint unsigned step_e1, step_ds1;
  logic [31:0] phase = '0;
  logic [32:0] sum;

  initial begin
    step_e1 = longint'(2.048 * (1.0 + OFFSET_PPM * 1.0e-6) / CLOCK_MHZ * 4294967296.0);
    step_ds1 = longint'(1.544 * (1.0 + OFFSET_PPM * 1.0e-6) / CLOCK_MHZ * 4294967296.0);
    index = -1;
    bit_valid = 0;
    bit_value = 1;
  end

  assign sum = {1'b0, phase} + (ds1 ? step_ds1[32:0] : step_e1[32:0]);
  assign rclk = phase[31];
  assign advance = run && sum[32];

  // BIT TIMING
  // rdata changes when rclk falls, and bit_valid marks the cycle in which rclk rises, where the bit
  // is taken.
  always @(posedge clk) begin
    bit_valid <= 1'b0;
    if (run) begin
      phase <= sum[31:0];
      if (sum[32]) index <= index + 1;
      if (!phase[31] && sum[31]) begin
        bit_valid <= 1'b1;
        bit_value <= rdata;
      end
    end
  end

endmodule
