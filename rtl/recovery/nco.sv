// Phase accumulator of one circuit, split into two halves with a registered carry.
module nco
  import recovery_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        freq_load,    // pass result for this circuit
  input  logic [31:0] freq_value,
  output logic [15:0] upper,        // upper[15] is TCLK
  output logic [19:0] rcount,
  output logic        wrap          // upper half carries out this cycle
);

  logic [31:0] freq;
  logic [15:0] lower;
  logic        carry;
  logic [16:0] upper_sum;

  assign upper_sum = {1'b0, upper} + {1'b0, freq[31:16]} + {16'd0, carry};
  assign wrap = upper_sum[16];

  always_ff @(posedge clk) begin
    if (rst) begin
      lower <= '0;
      carry <= 1'b0;
      upper <= '0;
      rcount <= '0;
      freq <= FREQ_E1;
    end else begin
      {carry, lower} <= {1'b0, lower} + {1'b0, freq[15:0]};
      upper <= upper_sum[15:0];
      if (wrap)
        rcount <= rcount == COUNT_MODULUS - 20'd1 ? 20'd0 : rcount + 20'd1;
      if (freq_load)
        freq <= freq_value;
    end
  end

endmodule
