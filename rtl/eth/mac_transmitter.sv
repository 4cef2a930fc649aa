// Gigabit MAC transmitter: store-and-forward FIFO from core_clk and RGMII frame generation.
module mac_transmitter #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         wr_valid,
  input  logic [31:0]  wr_data,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic [1:0]   wr_last_bytes,    // 0 means 4
  input  logic         wr_good,

  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic [7:0]   tx_data,
  output logic [1:0]   tx_control,

  output logic         count_valid,
  input  logic         count_ready,
  output logic [8:0]   count_index,
  output logic [15:0]  count_amount
);

  import eth_pkg::*;

  localparam int DEPTH_WORDS_LOG2 = 11;
  localparam logic [DEPTH_WORDS_LOG2:0] FRAME_WORDS = 500;  // 2,000 bytes
  localparam logic [10:0] MIN_BYTES = 11'd60;      // without the FCS

  // FIFO WRITE
  // A word carries its frame's end and the byte count of the last word above the data.
  logic wr_hold, wr_committed, wr_lost_valid;
  logic [DEPTH_WORDS_LOG2:0] free_words;
  logic [DEPTH_WORDS_LOG2:0] wr_lost_frames;
  logic taking, accept, belongs, dropped, dropped_late;
  logic [8:0] word_count;                         // words of the open frame before this one
  logic too_long, too_long_now;                   // 500 words or more, beyond 2,000 bytes with FCS

  // A frame that is still open when the next wr_first arrives is discarded with the new one,
  // which is counted, so a frame never starts in the cycle of another frame's rewind.
  assign accept = wr_first & ~taking & ~wr_hold & (free_words >= FRAME_WORDS);
  assign belongs = wr_valid & (wr_first ? accept : taking);
  assign dropped = wr_valid & ((wr_first & ~accept) | (wr_last & wr_good & belongs & ~wr_committed));
  assign too_long_now = ~wr_first & (too_long | word_count == 9'd499);

  always_ff @(posedge core_clk)
    if (wr_valid & wr_first) begin
      word_count <= 9'd1;
      too_long <= 1'b0;
    end else if (belongs) begin
      word_count <= word_count + 1'b1;
      if (too_long_now) too_long <= 1'b1;
    end

  always_ff @(posedge core_clk)
    if (core_rst) taking <= 1'b0;
    else if (wr_valid & wr_first) taking <= accept & ~wr_last;
    else if (wr_valid & wr_last) taking <= 1'b0;

  // READ SIDE SIGNALS
  logic rd_available, rd_start, rd_fetch, rd_done, rd_busy;
  logic [34:0] rd_word, word;

  // Outputs of the FIFOs that the transmitter has no use for
  logic unused_overflow, unused_read_hold, unused_report_ready;
  logic [4:0] unused_report_level, unused_report_backlog;

  frame_fifo #(.WIDTH(35), .DEPTH_LOG2(DEPTH_WORDS_LOG2), .HEAD_WORDS(0)) fifo (
    .wr_clk(core_clk),
    .wr_rst(core_rst),
    .wr_hold,
    .wr_free(free_words),
    .wr_start(1'b0),
    .wr_valid(belongs),
    .wr_data({wr_last, wr_last_bytes, wr_data}),
    .wr_commit(belongs & wr_last & wr_good & ~too_long_now),
    .wr_head('0),
    .wr_rewind((belongs & wr_last & (~wr_good | too_long_now)) | (wr_valid & wr_first & taking)),
    .wr_overflow(unused_overflow),
    .wr_committed,
    .wr_lost_valid,
    .wr_lost_frames,
    .rd_clk(tx_clk),
    .rd_rst(tx_rst),
    .rd_hold(unused_read_hold),
    .rd_available,
    .rd_start,
    .rd_fetch,
    .rd_data(rd_word),
    .rd_done,
    .rd_busy
  );

  // FRAME GENERATION
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} tx_state_t;
  tx_state_t state;
  logic [3:0] count;                              // preamble byte, then FCS byte and gap cycle
  logic [1:0] lane;                               // byte of the current word
  logic [1:0] last_lane;                          // last byte of a last word
  logic word_last;
  logic [23:0] rest;                              // bytes 1 to 3 of the current word
  logic [10:0] sent;                              // bytes from destination address, pad included
  logic long_enough;                              // sent has reached 59
  logic [31:0] crc, crc_final;
  logic crc_enable;                               // tx_data holds a data or pad byte
  logic [7:0] next_byte;
  logic frame_last, last_ahead, last_byte;

  // The block RAM output is slow, so every word passes a register before use. A word is fetched
  // when the one before it starts, four cycles ahead of its first byte.
  always_ff @(posedge tx_clk) word <= rd_word;

  assign rd_start = state == IDLE && rd_available;
  assign rd_fetch = rd_start || (state == DATA && lane == 2'd0 && !word[34]);
  assign rd_busy = state != IDLE && state != GAP;
  assign rd_done = state == FCS && count == 4'd3;

  always_comb begin
    next_byte = 8'h00;
    if (state == DATA) next_byte = lane == 2'd0 ? word[31:24] : rest[23:16];
  end

  // The CRC runs one byte behind, on tx_data, to keep the state decode off its path. The first
  // FCS byte therefore takes the last step itself.
  assign crc_final = crc_byte(crc, tx_data);

  always_ff @(posedge tx_clk) begin
    crc_enable <= ~tx_rst & (state == DATA || state == PAD);
    if (state == PREAMBLE) crc <= '1;
    else if (crc_enable) crc <= crc_final;
  end

  // Whether the next byte ends the frame is decided a cycle ahead. From lane 2 on, word already
  // holds the next word.
  always_comb
    case (lane)
      2'd0: last_ahead = word[34] && word[33:32] == 2'd2;
      2'd3: last_ahead = word[34] && word[33:32] == 2'd1;
      default: last_ahead = word_last && last_lane == lane + 2'd1;
    endcase

  always_ff @(posedge tx_clk)
    if (state == PREAMBLE) last_byte <= word[34] && word[33:32] == 2'd1;
    else last_byte <= last_ahead;

  assign frame_last = state == DATA && last_byte;

  always_ff @(posedge tx_clk)
    if (tx_rst) begin
      state <= IDLE;
      tx_data <= 8'h00;
      tx_control <= 2'b00;
    end else begin
      tx_control <= 2'b00;
      tx_data <= 8'h00;
      case (state)
        IDLE:
          if (rd_start) begin
            state <= PREAMBLE;
            count <= 4'd1;
            tx_data <= 8'h55;
            tx_control <= 2'b11;
          end

        PREAMBLE: begin
          count <= count + 1'b1;
          tx_data <= count == 4'd7 ? 8'hD5 : 8'h55;
          tx_control <= 2'b11;
          if (count == 4'd7) begin
            state <= DATA;
            count <= 4'd0;
            lane <= 2'd0;
            sent <= '0;
            long_enough <= 1'b0;
          end
        end

        DATA, PAD: begin
          tx_data <= next_byte;
          tx_control <= 2'b11;
          sent <= sent + 1'b1;
          if (sent == MIN_BYTES - 11'd2) long_enough <= 1'b1;
          lane <= lane + 1'b1;
          if (lane == 2'd0) begin
            rest <= word[23:0];
            word_last <= word[34];
            last_lane <= word[33:32] - 2'd1;
          end else rest <= rest << 8;
          if ((frame_last || state == PAD) && long_enough) state <= FCS;
          else if (frame_last) state <= PAD;
        end

        // The count runs on from the FCS through the 12 cycles of the gap.
        FCS: begin
          tx_data <= count == 4'd0 ? ~crc_final[7:0] : ~crc[8 * count[1:0] +: 8];
          tx_control <= 2'b11;
          count <= count + 1'b1;
          if (count == 4'd3) state <= GAP;
        end

        GAP: begin
          count <= count + 1'b1;
          if (count == 4'd15) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  // SENT REPORTS
  logic report_valid, report_ready;
  logic [10:0] report_octets;

  async_fifo #(.WIDTH(11), .DEPTH_LOG2(4), .BLOCK_RAM(1'b0)) report_fifo (
    .wr_clk(tx_clk),
    .wr_rst(tx_rst),
    .wr_valid(~tx_rst & rd_done),
    .wr_ready(unused_report_ready),
    .wr_data(sent + 11'd4),
    .wr_level(unused_report_level), .wr_untaken(),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_valid(report_valid),
    .rd_ready(report_ready),
    .rd_data(report_octets),
    .rd_level(unused_report_backlog)
  );

  // COUNTER STREAM
  // Drops and frames lost to an eth_tx_clk reset add up in one pending amount.
  logic [15:0] drops, drops_added;
  logic octets_next, load_count, send_drops;

  assign drops_added = 16'(dropped_late) + (wr_lost_valid ? 16'(wr_lost_frames) : 16'd0);
  assign load_count = ~count_valid | count_ready;
  assign send_drops = load_count & ~octets_next & (drops != '0);
  assign report_ready = load_count & ~send_drops & octets_next;

  always_ff @(posedge core_clk)
    if (core_rst) begin
      count_valid <= 1'b0;
      octets_next <= 1'b0;
      dropped_late <= 1'b0;
      drops <= '0;
    end else begin
      dropped_late <= dropped;
      drops <= (send_drops ? 16'd0 : drops) + drops_added;
      if (load_count) begin
        count_valid <= send_drops | report_valid;
        if (send_drops) begin
          count_index <= port_counter(PORT, 25);
          count_amount <= drops;
        end else if (report_valid) begin
          octets_next <= ~octets_next;
          count_index <= port_counter(PORT, octets_next ? 7 : 6);
          count_amount <= octets_next ? 16'(report_octets) : 16'd1;
        end
      end
    end

endmodule
