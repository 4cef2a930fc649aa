// Ethernet queues in SDRAM, GFP-F framing toward the mapper and delineation from the demapper.
module queue_unit
  import queue_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,

  // receive FIFOs
  input  logic [1:0]             rx_valid,
  output logic [1:0]             rx_ready,
  input  logic [1:0][31:0]       rx_data,
  input  logic [7:0][5:0]        class_threshold,

  // mapper and demapper
  output logic                   eth_valid,
  input  logic                   eth_ready,
  output logic [31:0]            eth_data,
  input  logic                   eth_in_valid,
  input  logic [31:0]            eth_in_data,
  input  logic [2:0]             eth_in_count,

  // transmitters
  output logic [1:0]             wr_valid,
  output logic [1:0][31:0]       wr_data,
  output logic [1:0]             wr_first,
  output logic [1:0]             wr_last,
  output logic [1:0][1:0]        wr_last_bytes,
  output logic [1:0]             wr_good,

  // status and counters
  output logic [14:0]            total_slots,
  output logic                   rings_ready,
  output logic [7:0][11:0]       ring_used,
  output logic                   count_valid,
  input  logic                   count_ready,
  output logic [8:0]             count_index,
  output logic [15:0]            count_amount,

  // SDRAM controller
  input  logic                   mem_clk,
  input  logic                   mem_rst,
  output logic                   command_valid,
  input  logic                   command_ready,
  output logic                   command_write,
  output logic [2:0]             command_class,
  output logic [10:0]            command_slot,
  output logic [8:0]             command_words,
  output logic                   wdata_valid,
  input  logic                   wdata_ready,
  output logic [31:0]            wdata,
  output logic [9:0]             wdata_level,
  input  logic                   done_valid,
  output logic                   done_ready,
  input  logic [2:0]             done_class,
  input  logic [10:0]            done_slot,
  input  logic                   rdata_valid,
  input  logic [31:0]            rdata,
  input  logic                   rdata_last,
  input  logic [2:0]             rdata_class,
  input  logic [10:0]            rdata_slot,
  output logic [9:0]             rdata_space
);

  // QUEUE MANAGER
  logic prefetch_push, prefetch_first, prefetch_last, prefetch_purge, prefetch_discard;
  logic [31:0] prefetch_data;
  logic [1:0] prefetch_frames;
  logic [7:0][1:0] prefetch_dropped;
  logic damaged;
  logic [2:0] damaged_class;
  logic refused_valid, refused_port, lost_valid;
  logic [2:0] refused_class;
  logic [2:0] lost_class;
  logic [12:0] lost_count;
  logic commit_fault, stray_release;

  queue_manager manager (
    .core_clk, .core_rst, .rx_valid, .rx_ready, .rx_data, .class_threshold,
    .prefetch_push, .prefetch_first, .prefetch_last, .prefetch_data, .prefetch_purge, .prefetch_discard,
    .prefetch_frames, .prefetch_dropped,
    .total_slots, .rings_ready, .ring_used,
    .refused_valid, .refused_port, .refused_class, .lost_valid, .lost_class, .lost_count, .commit_fault, .stray_release,
    .mem_clk, .mem_rst,
    .command_valid, .command_ready, .command_write, .command_class, .command_slot, .command_words,
    .wdata_valid, .wdata_ready, .wdata, .wdata_level,
    .done_valid, .done_ready, .done_class, .done_slot,
    .rdata_valid, .rdata, .rdata_last, .rdata_class, .rdata_slot, .rdata_space
  );

  // PREFETCH AND ENCAPSULATION
  logic frame_valid, frame_start, word_valid, word_ready;
  logic [19:0] frame_descriptor;
  logic [31:0] word_data;

  prefetch_fifo prefetch (
    .clk(core_clk), .rst(core_rst),
    .push(prefetch_push), .push_first(prefetch_first), .push_last(prefetch_last),
    .push_data(prefetch_data), .purge(prefetch_purge), .push_discard(prefetch_discard),
    .frames(prefetch_frames), .dropped(prefetch_dropped), .damaged, .damaged_class,
    .frame_valid, .frame_descriptor, .frame_start, .word_valid, .word_data, .word_ready
  );

  gfp_encapsulator encapsulator (
    .clk(core_clk), .rst(core_rst),
    .frame_valid, .frame_descriptor, .frame_start, .word_valid, .word_data, .word_ready,
    .eth_valid, .eth_ready, .eth_data
  );

  // DELINEATION
  logic [31:0] frame_data;
  logic frame_first, frame_last, frame_good;
  logic [1:0] frame_last_bytes;
  logic loss_event, chec_event;
  logic [1:0] fcs_event, delineation_state;

  gfp_delineator delineator (
    .clk(core_clk), .rst(core_rst),
    .eth_in_valid, .eth_in_data, .eth_in_count,
    .wr_valid, .wr_data(frame_data), .wr_first(frame_first), .wr_last(frame_last),
    .wr_last_bytes(frame_last_bytes), .wr_good(frame_good),
    .loss_event, .chec_event, .fcs_event, .state(delineation_state)
  );

  assign wr_data = {2{frame_data}};
  assign wr_first = {2{frame_first}};
  assign wr_last = {2{frame_last}};
  assign wr_last_bytes = {2{frame_last_bytes}};
  assign wr_good = {2{frame_good}};

  // COUNTERS
  // Counter numbers are register addresses less 0x0200.
  function automatic logic [28:0][8:0] counter_index();
    logic [28:0][8:0] index;
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 8; c++) index[8 * k + c] = 9'(32'h180 + 32 * k + 16 + c);
    for (int c = 0; c < 8; c++) index[16 + c] = 9'(32'h1C0 + c);
    index[24] = 9'h198;
    index[25] = 9'h1B8;
    index[26] = 9'h1C8;
    index[27] = 9'h1C9;
    index[28] = 9'h1CA;
    return index;
  endfunction

  // A frame dropped for a damaged descriptor waits while the lost frames of a ring loss are
  // counted, and another cannot arrive before they are done.
  logic damaged_waiting, amount_valid;
  logic [2:0] damaged_waiting_class, amount_class;
  logic [15:0] amount_value;

  always_ff @(posedge core_clk) begin
    if (core_rst) damaged_waiting <= 1'b0;
    else if (damaged) damaged_waiting <= 1'b1;
    else if (~lost_valid) damaged_waiting <= 1'b0;
    if (damaged) damaged_waiting_class <= damaged_class;
  end

  assign amount_valid = lost_valid | damaged_waiting;
  assign amount_class = lost_valid ? lost_class : damaged_waiting_class;
  assign amount_value = lost_valid ? 16'(lost_count) : 16'd1;

  logic        sum_valid, sum_ready;
  logic [8:0]  sum_index;
  logic [15:0] sum_amount;

  queue_counters #(.PULSES(5), .INDEX(counter_index())) counters (
    .clk(core_clk), .rst(core_rst),
    .event_valid(refused_valid), .event_source({refused_port, refused_class}),
    .amount_valid, .amount_source(amount_class), .amount_value,
    .pulse({2'(stray_release) + 2'(commit_fault), 2'(chec_event), 2'(loss_event), 2'(fcs_event[1]), 2'(fcs_event[0])}),
    .count_valid(sum_valid), .count_ready(sum_ready), .count_index(sum_index), .count_amount(sum_amount)
  );

  // The slice keeps the host's grant out of the sums' cycle.
  stream_register #(.WIDTH(25)) count_slice (
    .clk(core_clk), .rst(core_rst),
    .in_valid(sum_valid), .in_ready(sum_ready), .in_data({sum_index, sum_amount}),
    .out_valid(count_valid), .out_ready(count_ready), .out_data({count_index, count_amount})
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{delineation_state};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
