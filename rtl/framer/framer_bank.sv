// Sixteen line and sixteen egress framers served in turn by one engine with its state in distributed RAM.
module framer_bank
  import framer_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      mode,            // 0 E1, 1 DS1
  input  logic [15:0]      framing,         // 1 CRC-4 multiframe or ESF, 0 basic frame or SF

  input  logic [15:0]      line_valid,
  input  logic [15:0]      line_bit,
  input  logic [15:0]      los,
  input  logic [15:0]      tclk,
  input  logic [15:0]      tdata,
  input  logic [15:0]      sending_ais,
  input  logic             second_tick,

  output logic [15:0][4:0] line_status,
  output logic [15:0][4:0] egress_status,
  output logic [15:0]      alarm_change,
  output logic [15:0]      service_fault,

  output logic             count_valid,
  input  logic             count_ready,
  output logic [8:0]       count_index,
  output logic [15:0]      count_amount
);

  // BIT CAPTURE
  // Every slot is visited once in 32 cycles and a bit arrives at most every 36, so one bit is held.
  // A slot is read again 32 cycles after its visit, long after the write four cycles later.
  logic [15:0] tclk_last, mode_last, framing_last, ais_last;
  logic [31:0] arrived, arrived_bit;
  logic [31:0] pending, pending_bit;
  logic [31:0] restart_set, restart_due;
  logic [31:0] second_due;
  logic [4:0]  visit;
  logic        initializing;

  assign arrived = {tclk & ~tclk_last, line_valid};
  assign arrived_bit = {tdata, line_bit};
  assign restart_set[15:0] = (mode ^ mode_last) | (framing ^ framing_last);
  assign restart_set[31:16] = restart_set[15:0] | (ais_last & ~sending_ais);

  always_ff @(posedge clk) begin
    tclk_last <= tclk;
    mode_last <= mode;
    framing_last <= framing;
    ais_last <= sending_ais;
    for (int s = 0; s < SLOTS; s++) begin
      if (arrived[s]) pending_bit[s] <= arrived_bit[s];
      if (rst) begin
        pending[s] <= 1'b0;
        restart_due[s] <= 1'b0;
        second_due[s] <= 1'b0;
      end else if (visit == 5'(s)) begin
        pending[s] <= arrived[s];
        restart_due[s] <= 1'b0;
        second_due[s] <= 1'b0;
      end else begin
        pending[s] <= pending[s] || arrived[s];
        restart_due[s] <= restart_due[s] || restart_set[s];
        second_due[s] <= second_due[s] || second_tick;
      end
    end
  end

  // READ STAGE
  // The search phase of each slot is kept apart as well, so the search table can be read two cycles
  // ahead of the visit.
  logic [MONITOR_BITS-1:0] memory [SLOTS];
  logic [9:0]  phases [SLOTS];
  logic [4:0]  ahead;
  monitor_t    read_state;
  logic [4:0]  read_slot;
  logic        read_initialize, read_restart, read_valid, read_bit, read_los, read_second;
  logic        read_ds1, read_multiframe;

  assign ahead = visit + 5'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit <= '0;
      initializing <= 1'b1;
    end else begin
      visit <= visit + 5'd1;
      if (visit == 5'(SLOTS - 1)) initializing <= 1'b0;
    end

    read_state <= memory[visit];
    read_slot <= visit;
    read_initialize <= rst || initializing;
    read_restart <= restart_due[visit] || restart_set[visit];
    read_valid <= pending[visit];
    read_bit <= pending_bit[visit];
    read_los <= !visit[4] && los[visit[3:0]];
    read_second <= second_due[visit] || second_tick;
    read_ds1 <= mode[visit[3:0]];
    read_multiframe <= framing[visit[3:0]];
  end

  // DECODE STAGE
  facts_t     read_facts, facts;
  monitor_t   state;
  logic [4:0] slot;
  logic       initialize, restart, bit_valid, line_sample, ingress_los, second_close, ds1, multiframe_mode;

  phase_t [1:0] table_pair, written_pair;

  framer_decode decode (
    .state(read_state),
    .blocked(read_initialize || read_restart || read_los),
    .bit_valid(read_valid),
    .line_bit(read_bit),
    .ds1(read_ds1),
    .multiframe_mode(read_multiframe),
    .pair(table_pair),
    .facts(read_facts),
    .next_pair(written_pair)
  );

  logic       read_found, found;
  logic [4:0] read_found_frame, found_frame;

  framer_hunter hunter (
    .clk,
    .ahead,
    .ahead_phase(phases[ahead]),
    .ahead_e1(!mode[ahead[3:0]]),
    .slot(read_slot),
    .phase(read_state.phase),
    .search(read_ds1 && read_state.align != ALIGNED && read_facts.active),
    .first_pass(read_state.first_pass),
    .erase(read_facts.erase_here),
    .esf(read_multiframe),
    .line_bit(read_bit),
    .e1_search(!read_ds1 && read_state.align != ALIGNED && read_facts.active),
    .e1_pair(written_pair),
    .pair(table_pair),
    .found(read_found),
    .found_frame(read_found_frame)
  );

  always_ff @(posedge clk) begin
    found <= read_found;
    found_frame <= read_found_frame;
    facts <= read_facts;
    state <= read_state;
    slot <= read_slot;
    initialize <= rst || read_initialize;
    restart <= read_restart;
    bit_valid <= read_valid;
    line_sample <= read_bit;
    ingress_los <= read_los;
    second_close <= read_second;
    ds1 <= read_ds1;
    multiframe_mode <= read_multiframe;
  end

  // UPDATE STAGE
  monitor_t   next_state;
  logic [4:0] next_status;
  logic       emit_free, emit_valid;
  logic [2:0] emit_offset;
  logic [3:0] emit_amount;

  assign emit_free = !count_valid || count_ready;

  framer_monitor monitor (
    .state,
    .facts,
    .found,
    .found_frame,
    .initialize,
    .restart,
    .bit_valid,
    .line_bit(line_sample),
    .ds1,
    .multiframe_mode,
    .egress(slot[4]),
    .ingress_los,
    .second_close,
    .emit_free,
    .next(next_state),
    .status(next_status),
    .emit_valid,
    .emit_offset,
    .emit_amount
  );

  monitor_t   write_state;
  logic [4:0] write_slot;
  logic [4:0] write_status;
  logic       write_enable, write_fault_allowed;

  always_ff @(posedge clk) begin
    write_state <= next_state;
    write_slot <= slot;
    write_status <= next_status;
    write_enable <= !rst;
    write_fault_allowed <= slot[4] && state.armed && !initialize && !restart;

    if (rst) begin
      count_valid <= 1'b0;
      count_index <= '0;
      count_amount <= '0;
    end else if (emit_valid) begin
      count_valid <= 1'b1;
      count_index <= {2'b00, slot[3:0], emit_offset};
      count_amount <= 16'(emit_amount);
    end else if (count_ready) begin
      count_valid <= 1'b0;
    end
  end

  // WRITE STAGE
  logic [3:0] circuit;
  logic [4:0] shown;

  assign circuit = write_slot[3:0];
  assign shown = write_slot[4] ? egress_status[circuit] : line_status[circuit];

  always_ff @(posedge clk)
    if (write_enable) begin
      memory[write_slot] <= write_state;
      phases[write_slot] <= write_state.phase;
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 16; c++) begin
        line_status[c] <= 5'b00011;
        egress_status[c] <= 5'b00010;
      end
      alarm_change <= '0;
      service_fault <= '0;
    end else begin
      alarm_change <= '0;
      service_fault <= '0;
      if (write_enable) begin
        if (write_slot[4]) egress_status[circuit] <= write_status;
        else line_status[circuit] <= write_status;
        alarm_change[circuit] <= write_status != shown;
        service_fault[circuit] <= write_fault_allowed && |(write_status[3:0] & ~shown[3:0]) &&
                                  !sending_ais[circuit];
      end
    end
  end

endmodule
