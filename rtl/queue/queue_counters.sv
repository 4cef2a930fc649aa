// Pending counter increments of the queue unit, merged into one stream.
module queue_counters #(
  parameter int PULSES = 1,
  parameter int AMOUNTS = 1,
  parameter logic [PULSES+AMOUNTS-1:0][8:0] INDEX = '0     // pulses first, then amounts
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [PULSES-1:0]         pulse,
  input  logic [AMOUNTS-1:0][15:0]  amount,
  output logic                      count_valid,
  input  logic                      count_ready,
  output logic [8:0]                count_index,
  output logic [15:0]               count_amount
);

  localparam int SOURCES = PULSES + AMOUNTS;

  // PENDING INCREMENTS
  // Every source keeps a sum, so an event is never lost while the bank holds the stream off.
  // The merge serves a waiting source within SOURCES free cycles, so 8 bits cannot overflow.
  logic [SOURCES-1:0] valid, ready;
  logic [SOURCES-1:0][15:0] pending;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      logic [15:0] added;
      added = i < PULSES ? 16'(pulse[i % PULSES]) : amount[(i - PULSES) % AMOUNTS];
      if (rst) pending[i] <= '0;
      else if (ready[i]) pending[i] <= added;
      else if (i < PULSES) pending[i] <= {8'd0, pending[i][7:0] + added[7:0]};
      else pending[i] <= pending[i] + added;
    end
  end

  always_comb
    for (int i = 0; i < SOURCES; i++) valid[i] = pending[i] != 16'd0;

  counter_merge #(.N(SOURCES)) merge (
    .clk, .rst,
    .in_valid(valid), .in_ready(ready), .in_index(INDEX), .in_amount(pending),
    .out_valid(count_valid), .out_ready(count_ready), .out_index(count_index), .out_amount(count_amount)
  );

endmodule
