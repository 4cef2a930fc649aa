// Round-robin merge of counter streams into one.
module counter_merge #(
  parameter int N = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [N-1:0]         in_valid,
  output logic [N-1:0]         in_ready,
  input  logic [N-1:0][8:0]    in_index,
  input  logic [N-1:0][15:0]   in_amount,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [8:0]           out_index,
  output logic [15:0]          out_amount
);

  localparam int BITS = N > 1 ? $clog2(N) : 1;

  // GRANT
  // The first valid input after the last one served wins.
  logic [BITS-1:0] last, pick;
  logic            found, free;
  int              candidate;

  always_comb begin
    found = 1'b0;
    pick = last;
    candidate = 0;
    for (int k = 1; k <= N; k++) begin
      candidate = int'(last) + k;
      if (candidate >= N) candidate -= N;
      if (!found && in_valid[candidate]) begin
        found = 1'b1;
        pick = BITS'(candidate);
      end
    end
  end

  assign free = !out_valid || out_ready;
  assign in_ready = free && found ? N'(1) << pick : '0;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_amount <= '0;
      last <= BITS'(N - 1);
    end else if (free) begin
      out_valid <= found;
      if (found) begin
        out_index <= in_index[pick];
        out_amount <= in_amount[pick];
        last <= pick;
      end
    end
  end

endmodule
