// Pending counter increments of the queue unit, offered one source at a time on one stream.
module queue_counters #(
  parameter int PULSES = 1,                             // sources that may all fire at once, at most 8
  parameter logic [9*(24+PULSES)-1:0] INDEX = '0        // 16 events, 8 amounts, then pulses, 9 bits each
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 event_valid,             // one of 16 sources, one a cycle
  input  logic [3:0]           event_source,
  input  logic                 amount_valid,            // one of 8 sources, one a cycle
  input  logic [2:0]           amount_source,
  input  logic [15:0]          amount_value,
  input  logic [PULSES-1:0][1:0] pulse,                // 0 to 2 events a source
  output logic                 count_valid,
  input  logic                 count_ready,
  output logic [8:0]           count_index,
  output logic [15:0]          count_amount
);

  localparam int SOURCES = 24 + PULSES;

  // INPUT REGISTERS
  // The events are taken a cycle late, so the admission result never reaches the adders in
  // the cycle it is decided.
  logic              event_held, amount_held;
  logic [3:0]        event_source_held;
  logic [2:0]        amount_source_held;
  logic [15:0]       amount_value_held;
  logic [PULSES-1:0][1:0] pulse_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_held <= 1'b0;
      amount_held <= 1'b0;
      pulse_held <= '0;
    end else begin
      event_held <= event_valid;
      amount_held <= amount_valid;
      pulse_held <= pulse;
    end
    event_source_held <= event_source;
    amount_source_held <= amount_source;
    amount_value_held <= amount_value;
  end

  // SCAN
  // The scan visits one source a cycle while the stream is free, so a source waits at most
  // SOURCES free cycles and a sum of 8 bits cannot overflow. A sum restarts from the events
  // of the cycle in which it is taken. Pointer values 0 to 15 are the events, 16 to 23 the
  // amounts and 24 on the pulses.
  logic [4:0] pointer;
  logic free, serve, in_events, in_amounts, in_pulses;

  assign free = ~count_valid | count_ready;
  assign in_events = ~pointer[4];
  assign in_amounts = pointer[4:3] == 2'b10;
  assign in_pulses = pointer[4:3] == 2'b11;

  // SELECTED SOURCES
  logic event_waiting, amount_waiting;
  logic [7:0] event_pending;
  logic [15:0] amount_pending;

  queue_counter_table #(.ENTRIES(16), .WIDTH(8)) events (
    .clk, .rst, .add(event_held), .add_source(event_source_held), .add_value(8'd1),
    .scan_source(pointer[3:0]), .take(serve & in_events),
    .waiting(event_waiting), .pending(event_pending)
  );

  queue_counter_table #(.ENTRIES(8), .WIDTH(16)) amounts (
    .clk, .rst, .add(amount_held), .add_source(amount_source_held), .add_value(amount_value_held),
    .scan_source(pointer[2:0]), .take(serve & in_amounts),
    .waiting(amount_waiting), .pending(amount_pending)
  );

  // PULSE SUMS
  logic [PULSES-1:0][7:0] pulse_pending;
  logic pulse_waiting;
  logic [7:0] pulse_current;

  always_comb begin
    pulse_waiting = 1'b0;
    pulse_current = '0;
    for (int i = 0; i < PULSES; i++)
      if (3'(i) == pointer[2:0]) begin
        pulse_waiting = pulse_pending[i] != 8'd0;
        pulse_current = pulse_pending[i];
      end
  end

  always_ff @(posedge clk)
    if (rst) pulse_pending <= '0;
    else
      for (int i = 0; i < PULSES; i++)
        if (serve & in_pulses & 3'(i) == pointer[2:0]) pulse_pending[i] <= 8'(pulse_held[i]);
        else pulse_pending[i] <= pulse_pending[i] + 8'(pulse_held[i]);

  // STREAM
  assign serve = free & (in_events & event_waiting | in_amounts & amount_waiting | in_pulses & pulse_waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      count_valid <= 1'b0;
    end else begin
      if (free) pointer <= pointer == 5'(SOURCES - 1) ? '0 : pointer + 1'b1;
      if (serve) count_valid <= 1'b1;
      else if (count_ready) count_valid <= 1'b0;
    end

    if (serve) begin
      count_index <= INDEX[9 * pointer +: 9];
      count_amount <= in_events ? 16'(event_pending) : in_amounts ? amount_pending : 16'(pulse_current);
    end
  end

endmodule

/* verilator lint_off DECLFILENAME */
// Sums of sources that add at most once a cycle, kept as running totals in distributed RAM.
module queue_counter_table #(
  parameter int ENTRIES = 2,
  parameter int WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        add,
  input  logic [$clog2(ENTRIES)-1:0]  add_source,
  input  logic [WIDTH-1:0]            add_value,
  input  logic [$clog2(ENTRIES)-1:0]  scan_source,
  input  logic                        take,
  output logic                        waiting,
  output logic [WIDTH-1:0]            pending
);

  // The pending sum is the running total less the total at the last take, so the add and the
  // take write different tables and never collide. The RAM cannot be cleared, so a source is
  // live only from its first add after the reset, which starts its total from its last taken
  // total, and a source that is not live never waits.
  logic [WIDTH-1:0] total [ENTRIES];
  logic [WIDTH-1:0] taken [ENTRIES];
  logic [ENTRIES-1:0] live;

  // Both tables start at zero after configuration, which only keeps them defined in simulation.
  initial
    for (int i = 0; i < ENTRIES; i++) begin
      total[i] = '0;
      taken[i] = '0;
    end

  assign waiting = live[scan_source] & total[scan_source] != taken[scan_source];
  assign pending = total[scan_source] - taken[scan_source];

  always_ff @(posedge clk) begin
    if (add) total[add_source] <= (live[add_source] ? total[add_source] : taken[add_source]) + add_value;
    if (take) taken[scan_source] <= total[scan_source];
  end

  always_ff @(posedge clk)
    if (rst) live <= '0;
    else if (add) live[add_source] <= 1'b1;

endmodule
/* verilator lint_on DECLFILENAME */
