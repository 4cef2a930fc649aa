// Single-cycle event pulses turned into counted increments on a counter stream.
module event_collector #(
  parameter int N = 1,
  parameter logic [9*N-1:0] INDEX = '0,    // counter number of input i in bits 9 i + 8 to 9 i
  parameter int COUNT_BITS = 5             // events an input can hold while it waits for its turn
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] pulse,

  output logic         count_valid,
  input  logic         count_ready,
  output logic [8:0]   count_index,
  output logic [15:0]  count_amount
);

  localparam int BITS = N > 1 ? $clog2(N) : 1;
  localparam logic [COUNT_BITS-1:0] FULL = '1;

  logic [N-1:0][COUNT_BITS-1:0] pending;
  logic [BITS-1:0]              position;
  logic                         free, take;

  // SCAN
  // The scan moves one input a cycle while the output is free, and an offer carries every event
  // its input has gathered, so events that wait behind the channel are added up, not merged.
  assign free = !count_valid || count_ready;
  assign take = free && pending[position] != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      position <= '0;
      count_valid <= 1'b0;
      count_index <= '0;
      count_amount <= '0;
    end else begin
      // A pulse in the cycle its count is taken starts the next count. A full count holds, but
      // the channel waits of the circuit core keep every input near half the limit at most.
      for (int i = 0; i < N; i++)
        if (take && position == BITS'(i)) pending[i] <= COUNT_BITS'(pulse[i]);
        else if (pulse[i] && pending[i] != FULL) pending[i] <= pending[i] + 1'b1;

      if (free) begin
        count_valid <= take;
        count_index <= INDEX[9 * position +: 9];
        count_amount <= 16'(pending[position]);
        position <= position == BITS'(N - 1) ? '0 : position + 1'b1;
      end
    end
  end

endmodule
