// Modem link receiver: lanes, deskew, column parser, frame FIFO and link state toward the core.
module mdm_link_rx
  import downpour_pkg::*;
#(
  parameter int FIFO_DEPTH_LOG2 = 9,
  parameter int MAX_FRAME_WORDS = 1952,
  parameter int LOSS_CYCLES = 150           // 2 us of core_clk
) (
  // LINE SIDE, MDM_RX_WORD_CLK
  input  logic        rx_word_clk,
  input  logic        rx_rst,
  input  logic [15:0] rx_lane_bits,         // lane n in [4n+3:4n], bit 4n arrived first

  output logic        ctl_valid,
  output logic [63:0] ctl_word,
  output logic        ctl_error,

  output logic [15:0] code_errors,
  output logic [15:0] disparity_errors,
  output logic [15:0] realigns,
  output logic [15:0] deskew_losses,
  output logic [15:0] framing_errors,
  output logic [15:0] dropped_words,

  // CORE SIDE, CORE_CLK
  input  logic        core_clk,
  input  logic        rst,
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [31:0] frame_data,
  output logic        frame_sof,
  output logic        frame_eof,
  output logic        frame_error,
  output logic        frame_start,          // one cycle per start column
  input  logic        modem_link_up,
  output logic        clock_lost,
  output logic        link_down,
  output logic        count_valid,          // counter reports for the host
  input  logic        count_ready,
  output logic [8:0]  count_index,
  output logic [15:0] count_amount
);

  // LANES
  logic [3:0] lane_aligned, lane_valid, lane_control, lane_error, lane_marker;
  logic [3:0] code_event, disparity_event, realign_event;
  logic [7:0] lane_data [4];

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    link_lane_rx receiver (
      .clk(rx_word_clk),
      .rst(rx_rst),
      .bits(rx_lane_bits[4 * lane +: 4]),
      .aligned(lane_aligned[lane]),
      .symbol_valid(lane_valid[lane]),
      .symbol_data(lane_data[lane]),
      .symbol_control(lane_control[lane]),
      .symbol_error(lane_error[lane]),
      .symbol_marker(lane_marker[lane]),
      .code_error_event(code_event[lane]),
      .disparity_error_event(disparity_event[lane]),
      .realign_event(realign_event[lane])
    );
  end

  // DESKEW QUEUES
  // Eight symbols per lane cover four symbols of skew, the wait for a late marker and the
  // different phases at which the lanes finish their symbols.
  logic [3:0]   head_marker, head_error, head_control;
  logic [7:0]   head_data [4];
  logic [2:0]   write_index [4];
  logic [2:0]   read_index [4];
  logic [3:0]   queued [4];
  logic [3:0]   present, pop, overflow;

  for (genvar lane = 0; lane < 4; lane++) begin : queues
    (* ram_style = "distributed" *) logic [10:0] queue [8];   // marker, error, control, data
    logic push;

    assign push = lane_valid[lane] && !(queued[lane] == 4'd8 && !pop[lane]);
    assign overflow[lane] = lane_valid[lane] && queued[lane] == 4'd8 && !pop[lane];
    assign present[lane] = queued[lane] != 4'd0;
    assign {head_marker[lane], head_error[lane], head_control[lane], head_data[lane]} = queue[read_index[lane]];

    always_ff @(posedge rx_word_clk) begin
      if (push) queue[write_index[lane]] <= {lane_marker[lane], lane_error[lane], lane_control[lane], lane_data[lane]};
      if (rx_rst || !lane_aligned[lane]) begin
        write_index[lane] <= '0;
        read_index[lane] <= '0;
        queued[lane] <= '0;
      end else begin
        if (push) write_index[lane] <= write_index[lane] + 3'd1;
        if (pop[lane]) read_index[lane] <= read_index[lane] + 3'd1;
        queued[lane] <= queued[lane] + 4'(push) - 4'(pop[lane]);
      end
    end
  end

  // DESKEW
  // While hunting, a lane drops symbols until its head is a marker and then waits there. All
  // four lanes must wait on the same marker within WAIT_LIMIT cycles, otherwise the waiting
  // lanes drop their markers and the hunt goes on. Markers are at least nine columns apart,
  // more than twice the skew, so no two lanes can settle on different markers.
  localparam int WAIT_LIMIT = 12;           // four symbols of 2.5 cycles, plus margin

  logic       deskewed;
  logic [3:0] waiting;
  logic [3:0] wait_cycles;
  logic       all_waiting, same_marker, wait_over, column_take, mismatch;

  always_comb begin
    waiting = present & head_marker;
    all_waiting = waiting == 4'hF;
    same_marker = head_data[1] == head_data[0] && head_data[2] == head_data[0] &&
                  head_data[3] == head_data[0];
    wait_over = wait_cycles == 4'(WAIT_LIMIT);
    column_take = deskewed && present == 4'hF;

    mismatch = 1'b0;
    for (int lane = 1; lane < 4; lane++)
      if (head_control[lane] != head_control[0] ||
          (head_control[0] && head_data[lane] != head_data[0])) mismatch = 1'b1;

    if (deskewed) pop = {4{column_take}};
    else if (all_waiting && !same_marker) pop = 4'hF;
    else if (wait_over) pop = present;
    else pop = present & ~waiting;
  end

  logic deskew_lost;

  assign deskew_lost = deskewed && (lane_aligned != 4'hF || overflow != 4'h0 || (column_take && mismatch));

  always_ff @(posedge rx_word_clk) begin
    if (rx_rst) begin
      deskewed <= 1'b0;
      wait_cycles <= '0;
    end else if (deskewed) begin
      if (deskew_lost) deskewed <= 1'b0;
      wait_cycles <= '0;
    end else begin
      if (lane_aligned == 4'hF && all_waiting && same_marker) deskewed <= 1'b1;
      if (waiting == 4'h0 || wait_over || all_waiting) wait_cycles <= '0;
      else wait_cycles <= wait_cycles + 4'd1;
    end
  end

  // COLUMNS
  logic        column_valid, column_control, column_error, column_broken;
  logic [31:0] column_data;

  always_ff @(posedge rx_word_clk) begin
    if (rx_rst) begin
      column_valid <= 1'b0;
      column_broken <= 1'b0;
    end else begin
      column_valid <= column_take;
      column_broken <= column_take && mismatch;
    end
    column_control <= head_control[0];
    column_error <= head_error != 4'h0;
    column_data <= {head_data[0], head_data[1], head_data[2], head_data[3]};
  end

  // PARSER
  // A data word waits for the next column, so the word before an end column can carry eof.
  typedef enum logic [1:0] {OUTSIDE, FRAME, WORD_HIGH, WORD_LOW} parse_t;

  parse_t      parse;
  logic        held_valid, held_sof, held_error;
  logic [31:0] held_data;
  logic [11:0] frame_words;
  logic        start_toggle_pulse;
  logic        close, close_error;
  logic        write_valid, write_sof, write_eof, write_error;
  logic [31:0] write_data;
  logic        is_idle, is_start, is_end, is_word;
  logic        framing_event;

  assign is_idle = column_control && !column_broken && column_data[7:0] == K28_5;
  assign is_start = column_control && !column_broken && column_data[7:0] == K27_7;
  assign is_end = column_control && !column_broken && column_data[7:0] == K29_7;
  assign is_word = column_control && !column_broken && column_data[7:0] == K28_0;

  // Any column in a frame other than a data word or a proper end closes it with an error.
  assign close = column_valid && parse == FRAME &&
                 (column_control || column_broken || frame_words == 12'(MAX_FRAME_WORDS));
  assign close_error = !is_end || held_error || column_broken;

  always_comb begin
    write_valid = 1'b0;
    write_sof = held_sof;
    write_eof = 1'b0;
    write_error = held_error;
    write_data = held_data;
    if (close && held_valid) begin
      write_valid = 1'b1;
      write_eof = 1'b1;
      write_error = close_error;
    end else if (column_valid && parse == FRAME && !column_control && !column_broken && held_valid) begin
      write_valid = 1'b1;
    end
  end

  always_ff @(posedge rx_word_clk) begin
    if (rx_rst) begin
      parse <= OUTSIDE;
      held_valid <= 1'b0;
      held_sof <= 1'b0;
      held_error <= 1'b0;
      held_data <= '0;
      frame_words <= '0;
      start_toggle_pulse <= 1'b0;
      ctl_valid <= 1'b0;
      ctl_error <= 1'b0;
      ctl_word <= '0;
      framing_event <= 1'b0;
    end else begin
      start_toggle_pulse <= 1'b0;
      ctl_valid <= 1'b0;
      framing_event <= 1'b0;

      if (column_valid) begin
        case (parse)
          FRAME: begin
            if (close) begin
              held_valid <= 1'b0;
              if (close_error || !held_valid) framing_event <= 1'b1;
            end else begin
              held_valid <= 1'b1;
              held_sof <= frame_words == 12'd0;
              held_error <= column_error;
              held_data <= column_data;
              frame_words <= frame_words + 12'd1;
            end
          end

          WORD_HIGH, WORD_LOW: begin
            if (column_control || column_broken) framing_event <= 1'b1;
            else begin
              ctl_word <= {ctl_word[31:0], column_data};
              ctl_error <= parse == WORD_LOW ? ctl_error | column_error : column_error;
              ctl_valid <= parse == WORD_LOW;
            end
          end

          default: ;
        endcase

        // NEXT STATE
        if (parse == OUTSIDE || close || column_control || column_broken) begin
          parse <= OUTSIDE;
          if (is_start) begin
            parse <= FRAME;
            frame_words <= '0;
            start_toggle_pulse <= 1'b1;
          end else if (is_word) begin
            parse <= WORD_HIGH;
          end else if (parse == OUTSIDE && !is_idle) begin
            framing_event <= 1'b1;
          end
        end else if (parse == WORD_HIGH) begin
          parse <= WORD_LOW;
        end else if (parse == WORD_LOW) begin
          parse <= OUTSIDE;
        end
      end
    end
  end

  // FRAME FIFO
  // A word that finds the FIFO full is dropped with the rest of its frame. If the reader has
  // already taken part of that frame, an eof word with the error flag closes it as soon as
  // there is room, and frames are skipped until it has been written.
  logic        fifo_valid, fifo_ready;
  logic [34:0] fifo_data;
  logic        frame_open, skip, terminate;
  logic        unused_level_bits;
  logic [FIFO_DEPTH_LOG2:0] unused_rd_level, wr_level;

  assign fifo_valid = terminate || (write_valid && !skip);
  assign fifo_data = terminate ? {3'b011, 32'd0} : {write_sof, write_eof, write_error, write_data};

  always_ff @(posedge rx_word_clk) begin
    if (rx_rst) begin
      frame_open <= 1'b0;
      skip <= 1'b0;
      terminate <= 1'b0;
      dropped_words <= '0;
    end else begin
      if (fifo_valid && fifo_ready) frame_open <= !fifo_data[33];
      if (terminate && fifo_ready) terminate <= 1'b0;

      if (write_valid && (skip || !fifo_ready)) dropped_words <= dropped_words + 1'b1;
      if (write_valid && !skip && !fifo_ready) begin
        skip <= 1'b1;
        terminate <= frame_open;
      end
      if (start_toggle_pulse) skip <= terminate && !fifo_ready;
    end
  end

  logic        block_valid, block_ready;
  logic [34:0] block_data;

  async_fifo #(.WIDTH(35), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .BLOCK_RAM(1'b1)) frame_fifo (
    .wr_clk(rx_word_clk),
    .wr_rst(rx_rst),
    .wr_valid(fifo_valid),
    .wr_ready(fifo_ready),
    .wr_data(fifo_data),
    .wr_level(wr_level), .wr_untaken(),
    .rd_clk(core_clk),
    .rd_rst(rst),
    .rd_valid(block_valid),
    .rd_ready(block_ready),
    .rd_data(block_data),
    .rd_level(unused_rd_level)
  );

  assign unused_level_bits = ^{wr_level, unused_rd_level};

  // OUTPUT REGISTER
  // The block RAM's clock-to-output delay left no room for the demapper's header logic, so
  // the word is registered once more. The register refills in the cycle it is taken, which
  // keeps one word a cycle.
  assign block_ready = !frame_valid || frame_ready;

  always_ff @(posedge core_clk) begin
    if (rst) frame_valid <= 1'b0;
    else if (block_ready) frame_valid <= block_valid;
    if (block_ready && block_valid) {frame_sof, frame_eof, frame_error, frame_data} <= block_data;
  end

  // ERROR COUNTS
  always_ff @(posedge rx_word_clk) begin
    if (rx_rst) begin
      code_errors <= '0;
      disparity_errors <= '0;
      realigns <= '0;
      deskew_losses <= '0;
      framing_errors <= '0;
    end else begin
      code_errors <= code_errors + 16'($countones(code_event));
      disparity_errors <= disparity_errors + 16'($countones(disparity_event));
      realigns <= realigns + 16'($countones(realign_event));
      if (deskew_lost) deskew_losses <= deskew_losses + 1'b1;
      if (framing_event) framing_errors <= framing_errors + 1'b1;
    end
  end

  // COUNTER REPORTS
  // Events gather in one sum per counter, and the sums leave in turn, one a cycle, as
  // increments for the host's counter bank in core_clk. A sum saturates rather than wrap
  // while the bank holds the reports off.
  localparam int SOURCES = 5;
  localparam logic [9*SOURCES-1:0] COUNT_INDEX = {9'h10F, 9'h107, 9'h106, 9'h10E, 9'h10B};  // 9 bits a source

  logic [SOURCES-1:0][2:0]  source_events;
  logic [SOURCES-1:0][15:0] pending;
  logic [2:0]               turn;
  logic                     report_valid, report_ready;
  logic [24:0]              report;
  logic [2:0]               unused_report_levels;

  assign source_events = {3'(framing_event), 3'(deskew_lost), 3'($countones(realign_event)),
                          3'($countones(disparity_event)), 3'($countones(code_event))};
  assign report_valid = pending[turn] != 16'd0;
  assign report = {COUNT_INDEX[9 * turn +: 9], pending[turn]};

  always_ff @(posedge rx_word_clk) begin
    if (rx_rst) begin
      pending <= '0;
      turn <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (report_valid && report_ready && 3'(source) == turn)
          pending[source] <= 16'(source_events[source]);
        else if (pending[source] > 16'hFFFB)
          pending[source] <= 16'hFFFF;
        else
          pending[source] <= pending[source] + 16'(source_events[source]);
      end
      turn <= turn == 3'(SOURCES - 1) ? 3'd0 : turn + 3'd1;
    end
  end

  async_fifo #(.WIDTH(25), .DEPTH_LOG2(2), .BLOCK_RAM(1'b0)) report_fifo (
    .wr_clk(rx_word_clk),
    .wr_rst(rx_rst),
    .wr_valid(report_valid),
    .wr_ready(report_ready),
    .wr_data(report),
    .wr_level(unused_report_levels), .wr_untaken(),
    .rd_clk(core_clk),
    .rd_rst(rst),
    .rd_valid(count_valid),
    .rd_ready(count_ready),
    .rd_data({count_index, count_amount}),
    .rd_level()
  );

  // START STAMP
  toggle_sync start_sync (
    .src_clk(rx_word_clk),
    .src_rst(rx_rst),
    .src_pulse(start_toggle_pulse),
    .dst_clk(core_clk),
    .dst_rst(rst),
    .dst_pulse(frame_start)
  );

  // CLOCK ACTIVITY
  // Bit 3 of a free-running count toggles every 128 ns while the forwarded clock runs. The
  // count has no reset, so a receiver reset cannot pass for a stopped clock, and it starts
  // from its power-up value.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] activity = '0;
  /* verilator lint_on PROCASSINIT */
  logic       activity_seen, activity_last;
  logic [1:0] settle;                       // synchronizer outputs since the core reset
  localparam int QUIET_WIDTH = $clog2(LOSS_CYCLES + 1);
  logic [QUIET_WIDTH-1:0] quiet;

  always_ff @(posedge rx_word_clk)
    activity <= activity + 4'd1;

  sync_bits #(.STAGES(2)) activity_sync (
    .clk(core_clk),
    .rst(rst),
    .d(activity[3]),
    .q(activity_seen)
  );

  // The synchronizer shows its reset value for two cycles after the core reset, so a toggle
  // counts only from the third cycle on. Otherwise a stopped clock whose bit rests at 1 would
  // look like an edge.
  always_ff @(posedge core_clk) begin
    activity_last <= activity_seen;
    if (rst) begin
      settle <= '0;
      quiet <= '0;
      clock_lost <= 1'b1;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end else if (activity_seen != activity_last) begin
      quiet <= '0;
      clock_lost <= 1'b0;
    end else if (quiet == QUIET_WIDTH'(LOSS_CYCLES)) begin
      clock_lost <= 1'b1;
    end else begin
      quiet <= quiet + 1'b1;
    end
  end

  // LINK STATE
  // Deskew is left out on purpose. A lost deskew loses frames, and the frame tracker's own
  // count of missing frames decides loss of frame, so one broken idle column costs nothing.
  always_ff @(posedge core_clk)
    if (rst) link_down <= 1'b1;
    else link_down <= clock_lost || !modem_link_up;

endmodule
