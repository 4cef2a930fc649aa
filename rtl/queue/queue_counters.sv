// Pending counter increments of the queue unit, offered one source at a time on one stream.
module queue_counters #(
  parameter int PULSES = 1,
  parameter int AMOUNTS = 1,
  parameter logic [9*(PULSES+AMOUNTS)-1:0] INDEX = '0   // pulses first, then amounts, 9 bits each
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
  localparam int POINTER = $clog2(SOURCES);

  // INPUT REGISTERS
  // The events are taken a cycle late, so the admission result never reaches the adders in
  // the cycle it is decided.
  logic [PULSES-1:0]        pulse_held;
  logic [AMOUNTS-1:0][15:0] amount_held;

  always_ff @(posedge clk)
    if (rst) begin
      pulse_held <= '0;
      amount_held <= '0;
    end else begin
      pulse_held <= pulse;
      amount_held <= amount;
    end

  // PENDING SUMS
  // The scan visits one source a cycle while the stream is free, so a source waits at most
  // SOURCES free cycles and a pulse sum of 8 bits cannot overflow. A sum restarts from the
  // events of the cycle in which it is taken.
  logic [PULSES-1:0][7:0] pulse_pending;
  logic [AMOUNTS-1:0][15:0] amount_pending;
  logic [SOURCES-1:0] waiting;
  logic [POINTER-1:0] pointer;
  logic free, serve;
  logic [15:0] current;

  assign free = ~count_valid | count_ready;

  // The test for a waiting sum is made per source, so only one bit is selected on the way to serve.
  always_comb begin
    current = '0;
    for (int i = 0; i < PULSES; i++) begin
      waiting[i] = pulse_pending[i] != 8'd0;
      if (POINTER'(i) == pointer) current = 16'(pulse_pending[i]);
    end
    for (int i = 0; i < AMOUNTS; i++) begin
      waiting[PULSES + i] = amount_pending[i] != 16'd0;
      if (POINTER'(PULSES + i) == pointer) current = amount_pending[i];
    end
  end

  assign serve = free & waiting[pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_pending <= '0;
      amount_pending <= '0;
      pointer <= '0;
      count_valid <= 1'b0;
    end else begin
      for (int i = 0; i < PULSES; i++)
        if (serve & POINTER'(i) == pointer) pulse_pending[i] <= 8'(pulse_held[i]);
        else pulse_pending[i] <= pulse_pending[i] + 8'(pulse_held[i]);
      for (int i = 0; i < AMOUNTS; i++)
        if (serve & POINTER'(PULSES + i) == pointer) amount_pending[i] <= amount_held[i];
        else amount_pending[i] <= amount_pending[i] + amount_held[i];

      if (free) pointer <= pointer == POINTER'(SOURCES - 1) ? '0 : pointer + 1'b1;
      if (serve) count_valid <= 1'b1;
      else if (count_ready) count_valid <= 1'b0;
    end

    if (serve) begin
      count_index <= INDEX[9 * pointer +: 9];
      count_amount <= current;
    end
  end

endmodule
