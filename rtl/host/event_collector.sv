// Single-cycle event pulses turned into increments of one on a counter stream.
module event_collector #(
  parameter int N = 1,
  parameter logic [9*N-1:0] INDEX = '0     // counter number of input i in bits 9 i + 8 to 9 i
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

  logic [N-1:0]    pending;
  logic [BITS-1:0] position;
  logic            free, take;

  // SCAN
  // The scan moves one input a cycle while the output is free, so a pending input is offered
  // within N free cycles.
  assign free = !count_valid || count_ready;
  assign take = free && pending[position];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      position <= '0;
      count_valid <= 1'b0;
      count_index <= '0;
    end else begin
      // a pulse in the cycle its flag is served sets the flag again
      pending <= (pending & ~(N'(take) << position)) | pulse;

      if (free) begin
        count_valid <= pending[position];
        count_index <= INDEX[9 * position +: 9];
        position <= position == BITS'(N - 1) ? '0 : position + 1'b1;
      end
    end
  end

  assign count_amount = 16'd1;

endmodule
