// Read counts of the last 32 frames of every circuit, sampled one circuit per cycle after each latch strobe.
module read_history
  import recovery_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              latch,          // strobe for a frame, cycle tL
  input  logic [4:0]        latch_frame,
  input  logic [15:0][19:0] rcount,
  input  logic [15:0][7:0]  phase,          // upper[15:8] of every NCO
  input  logic [8:0]        read_address,   // {circuit, frame mod 32}
  output logic [27:0]       read_data       // R, 8 fractional bits
);

  // SAMPLING SEQUENCE
  // A strobe that comes while a sequence runs restarts it, so frames latched
  // less than 16 cycles apart leave the rest of the earlier frame unsampled.
  logic       sampling;
  logic [3:0] circuit;
  logic [4:0] frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      sampling <= 1'b0;
      circuit <= '0;
    end else begin
      if (latch) begin
        sampling <= 1'b1;
        circuit <= '0;
        frame <= latch_frame;
      end else if (sampling) begin
        circuit <= circuit + 4'd1;
        if (circuit == 4'd15)
          sampling <= 1'b0;
      end
    end
  end

  // STORAGE
  // A read of the entry written in the same cycle returns the old value,
  // which synthesis resolves with a bypass around the block.
  logic [27:0] storage [0:511];

  always_ff @(posedge clk) begin
    if (sampling)
      storage[{circuit, frame}] <= {rcount[circuit], phase[circuit]};
    read_data <= storage[read_address];
  end

endmodule
