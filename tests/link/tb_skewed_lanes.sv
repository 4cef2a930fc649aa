// Four link lanes in the sender's word clock, each delayed by its own number of bits.
module tb_skewed_lanes (
  input  logic        clk,
  input  int          skew [4],
  input  logic [15:0] lane_bits,
  output logic [15:0] skewed_bits = '0
);
  int flip_lane = -1, flip_position = 0;
  logic [63:0] line [4] = '{default: '0};

  always @(posedge clk)
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] bits;
      logic [3:0] sent;
      sent = lane_bits[4 * lane +: 4];
      line[lane] = {line[lane][59:0], sent[0], sent[1], sent[2], sent[3]};
      for (int b = 0; b < 4; b++) bits[b] = line[lane][skew[lane] + 3 - b];
      if (lane == flip_lane) begin
        bits[flip_position] = ~bits[flip_position];
        flip_lane = -1;
      end
      skewed_bits[4 * lane +: 4] <= bits;
    end

  // Inverts one bit of the next word on one lane.
  function automatic void flip(int lane, int position);
    flip_lane = lane;
    flip_position = position;
  endfunction
endmodule
