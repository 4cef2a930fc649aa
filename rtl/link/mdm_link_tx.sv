// Modem link transmitter: frame FIFO, column scheduler, four 8b/10b lanes and their gearboxes.
module mdm_link_tx
  import downpour_pkg::*;
#(
  parameter int FIFO_DEPTH_LOG2 = 9,
  parameter int START_LEVEL = 128           // words queued before a start column, at most one frame
) (
  // FRAME WORDS, CORE_CLK
  input  logic                       core_clk,
  input  logic                       rst,
  input  logic                       frame_valid,
  output logic                       frame_ready,
  input  logic [31:0]                frame_data,
  input  logic                       frame_sof,
  input  logic                       frame_eof,
  output logic [FIFO_DEPTH_LOG2:0]   frame_level,
  output logic                       count_valid,     // counter reports for the host
  input  logic                       count_ready,
  output logic [8:0]                 count_index,
  output logic [15:0]                count_amount,

  // LINE SIDE, MDM_TX_WORD_CLK
  input  logic                       tx_word_clk,
  input  logic                       tx_rst,
  input  logic                       ctl_valid,
  output logic                       ctl_ready,
  input  logic [63:0]                ctl_word,
  output logic [15:0]                tx_lane_bits,    // lane n in [4n+3:4n], bit 4n first on the line

  output logic [15:0]                frames_sent,
  output logic [15:0]                underruns,
  output logic [15:0]                stray_words
);

  // FRAME FIFO
  logic                      queue_valid, queue_ready;
  logic [33:0]               queue_word;
  logic [FIFO_DEPTH_LOG2:0]  queue_level;
  logic                      queue_sof, queue_eof;

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .BLOCK_RAM(1'b1)) frame_fifo (
    .wr_clk(core_clk),
    .wr_rst(rst),
    .wr_valid(frame_valid),
    .wr_ready(frame_ready),
    .wr_data({frame_sof, frame_eof, frame_data}),
    .wr_level(frame_level), .wr_untaken(),
    .rd_clk(tx_word_clk),
    .rd_rst(tx_rst),
    .rd_valid(queue_valid),
    .rd_ready(queue_ready),
    .rd_data(queue_word),
    .rd_level(queue_level)
  );

  assign queue_sof = queue_word[33];
  assign queue_eof = queue_word[32];

  // COLUMN SLOTS
  // Two columns leave every five word clocks. A column is chosen and encoded in the slot
  // cycles, phase 4 for the first symbol of a pair and phase 1 for the second.
  logic [2:0] phase;
  logic       slot;

  always_ff @(posedge tx_word_clk)
    if (tx_rst) phase <= 3'd0;
    else phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;

  assign slot = phase == 3'd4 || phase == 3'd1;

  // SCHEDULER
  typedef enum logic [2:0] {OUTSIDE, FRAME, FRAME_END, DRAIN, WORD_HIGH, WORD_LOW} state_t;

  state_t      state;
  logic        first_word;
  logic        column_control;
  logic [31:0] column_data;
  logic [63:0] word_hold;
  logic        start_ready, stray, broken, take_word;
  logic [7:0]  since_idle;                  // control-word columns since the last idle
  logic        underrun;

  // rd_level counts the words behind the head, so the head itself makes up the difference.
  // The level is compared a cycle early, which only delays a start.
  logic enough_queued;

  always_ff @(posedge tx_word_clk) enough_queued <= 32'(queue_level) + 1 >= START_LEVEL;

  assign start_ready = queue_valid && queue_sof && enough_queued;
  assign stray = queue_valid && !queue_sof;

  // A frame breaks when its next word is missing, or when a new frame begins inside it
  // because the core side was reset.
  assign broken = !queue_valid || (queue_sof && !first_word);
  // A control word starts only if its three columns still end within 255 columns of the last
  // idle, so there is an idle in every 256 columns outside frames.
  assign take_word = state == OUTSIDE && !start_ready && !stray && ctl_valid && since_idle <= 8'd252;

  always_comb begin
    queue_ready = 1'b0;
    ctl_ready = 1'b0;
    if (state == DRAIN) queue_ready = queue_valid && !queue_sof;
    else if (slot) begin
      queue_ready = (state == FRAME && !broken) || (state == OUTSIDE && stray);
      ctl_ready = take_word;
    end
  end

  always_ff @(posedge tx_word_clk) begin
    if (tx_rst) begin
      state <= OUTSIDE;
      first_word <= 1'b0;
      column_control <= 1'b1;
      column_data <= {4{K28_5}};
      since_idle <= '0;
      frames_sent <= '0;
      underruns <= '0;
      stray_words <= '0;
      underrun <= 1'b0;
    end else begin
      underrun <= 1'b0;
      if (state == DRAIN && queue_valid && (queue_sof || queue_eof)) state <= OUTSIDE;

      if (slot) begin
        column_control <= 1'b1;
        column_data <= {4{K28_5}};
        case (state)
          OUTSIDE: begin
            if (start_ready) begin
              column_data <= {4{K27_7}};
              first_word <= 1'b1;
              state <= FRAME;
            end else if (stray) begin
              stray_words <= stray_words + 1'b1;
              since_idle <= '0;
            end else if (take_word) begin
              column_data <= {4{K28_0}};
              since_idle <= since_idle + 8'd3;
              state <= WORD_HIGH;
            end else begin
              since_idle <= '0;
            end
          end

          FRAME: begin
            first_word <= 1'b0;
            if (broken) begin
              column_data <= {4{K30_7}};
              underruns <= underruns + 1'b1;
              underrun <= 1'b1;
              state <= DRAIN;
            end else begin
              column_control <= 1'b0;
              column_data <= queue_word[31:0];
              if (queue_eof) state <= FRAME_END;
            end
          end

          FRAME_END: begin
            column_data <= {4{K29_7}};
            frames_sent <= frames_sent + 1'b1;
            state <= OUTSIDE;
          end

          WORD_HIGH: begin
            column_control <= 1'b0;
            column_data <= word_hold[63:32];
            state <= WORD_LOW;
          end

          WORD_LOW: begin
            column_control <= 1'b0;
            column_data <= word_hold[31:0];
            state <= OUTSIDE;
          end

          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge tx_word_clk)
    if (slot && take_word) word_hold <= ctl_word;

  // COUNTER REPORTS
  // Underruns gather in a saturating sum that leaves as an increment for the host's counter
  // bank in core_clk whenever the crossing has room.
  logic [15:0] pending;
  logic        report_ready;
  logic [2:0]  unused_report_levels;

  always_ff @(posedge tx_word_clk)
    if (tx_rst) pending <= '0;
    else if (pending != 16'd0 && report_ready) pending <= 16'(underrun);
    else if (pending != 16'hFFFF) pending <= pending + 16'(underrun);

  assign count_index = 9'h112;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(2), .BLOCK_RAM(1'b0)) report_fifo (
    .wr_clk(tx_word_clk),
    .wr_rst(tx_rst),
    .wr_valid(pending != 16'd0),
    .wr_ready(report_ready),
    .wr_data(pending),
    .wr_level(unused_report_levels), .wr_untaken(),
    .rd_clk(core_clk),
    .rd_rst(rst),
    .rd_valid(count_valid),
    .rd_ready(count_ready),
    .rd_data(count_amount),
    .rd_level()
  );

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic [9:0] code;
    logic       disparity, disparity_next;
    logic [9:0] first_symbol, second_symbol;
    logic [3:0] nibble;

    enc8b10b encoder (
      .data(column_data[31 - 8 * lane -: 8]),
      .control(column_control),
      .disparity_in(disparity),
      .code(code),
      .disparity_out(disparity_next)
    );

    // The symbols reset to commas, so the lanes carry no unknown bit before the first column is
    // coded. The first comma goes out at minus and leaves plus, which the disparity starts from.
    always_ff @(posedge tx_word_clk) begin
      if (tx_rst) begin
        disparity <= 1'b1;
        first_symbol <= COMMA_MINUS;
        second_symbol <= COMMA_MINUS;
      end else begin
        if (slot) disparity <= disparity_next;
        if (slot && phase == 3'd4) first_symbol <= code;
        if (slot && phase == 3'd1) second_symbol <= code;
      end
    end

    // GEARBOX
    // Nibbles leave most significant bit first: first[9:6], first[5:2], first[1:0] with
    // second[9:8], second[7:4], second[3:0].
    always_comb begin
      case (phase)
        3'd0:    nibble = first_symbol[9:6];
        3'd1:    nibble = first_symbol[5:2];
        3'd2:    nibble = {first_symbol[1:0], second_symbol[9:8]};
        3'd3:    nibble = second_symbol[7:4];
        default: nibble = second_symbol[3:0];
      endcase
    end

    always_ff @(posedge tx_word_clk)
      if (tx_rst) tx_lane_bits[4 * lane +: 4] <= 4'b0000;
      else tx_lane_bits[4 * lane +: 4] <= {nibble[0], nibble[1], nibble[2], nibble[3]};
  end

endmodule
