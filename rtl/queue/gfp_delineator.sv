// GFP-F delineation, descrambling and FCS check of the far end's frames toward the two transmitters.
module gfp_delineator
  import queue_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // demapper byte groups, left-aligned
  input  logic             eth_in_valid,
  input  logic [31:0]      eth_in_data,
  input  logic [2:0]       eth_in_count,

  // transmitters
  output logic [1:0]       wr_valid,
  output logic [31:0]      wr_data,
  output logic             wr_first,
  output logic             wr_last,
  output logic [1:0]       wr_last_bytes,
  output logic             wr_good,

  // events and state
  output logic             loss_event,
  output logic             chec_event,
  output logic [1:0]       fcs_event,
  output logic [1:0]       state
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  // GEARBOX
  // Groups of one to four bytes are gathered into whole words; at most three bytes wait. Each
  // byte is written straight into its lane of the word, so the group is only rotated by the
  // number of bytes waiting, and lanes past the group are left as they are.
  logic [3:0][7:0] lanes, rotated, in_bytes;
  logic [1:0] gather_count;
  logic [3:0] gather_total;
  logic word_valid;
  logic [31:0] word;

  assign in_bytes = eth_in_data;
  assign gather_total = 4'(gather_count) + 4'(eth_in_count);

  always_comb
    for (int j = 0; j < 4; j++) rotated[3 - j] = in_bytes[3 - 2'(j - int'(gather_count))];

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_count <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= eth_in_valid & gather_total >= 4'd4;
      if (eth_in_valid) gather_count <= 2'(gather_total);
    end

    for (int j = 0; j < 4; j++) begin
      if (eth_in_valid & (gather_total >= 4'd4 | 2'(j) >= gather_count)) lanes[3 - j] <= rotated[3 - j];
      if (eth_in_valid & gather_total >= 4'd4) word[31 - 8 * j -: 8] <= 2'(j) < gather_count ? lanes[3 - j] : rotated[3 - j];
    end
  end

  // CANDIDATE HEADERS
  // Candidate e ends at byte e of the newest word, so it spans the previous word from byte e + 1.
  logic [31:0] previous, older, oldest;
  logic [63:0] window;
  logic [95:0] earlier;
  logic [3:0] candidate_good, candidate_chec, candidate_idle;
  logic [3:0][15:0] candidate_pli, candidate_syndrome;

  // Pairs are merged in a tree: a pair has two bits when either half has two or both have one.
  function automatic logic at_most_one(input logic [31:0] bits);
    logic [31:0] any, two;
    any = bits;
    two = '0;
    for (int width = 16; width >= 1; width = width / 2)
      for (int i = 0; i < width; i++) begin
        two[i] = two[2 * i] | two[2 * i + 1] | any[2 * i] & any[2 * i + 1];
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    return ~two[0];
  endfunction

  assign window = {previous, word};
  assign earlier = {oldest, older, previous};

  // A candidate within one bit of an idle is marked, so that the next word knows which of its
  // candidates sit behind an idle.
  always_comb
    for (int e = 0; e < 4; e++) begin
      logic [31:0] header;
      header = window[55 - 8 * e -: 32] ^ CORE_HEADER_MASK;
      candidate_pli[e] = header[31:16];
      candidate_syndrome[e] = chec(header[31:16]) ^ header[15:0];
      candidate_chec[e] = candidate_syndrome[e] == 16'd0;
      candidate_good[e] = candidate_chec[e]
                        & (header[31:16] == 16'd0 | length_in_range({1'b0, header[30:16]}));
      candidate_idle[e] = at_most_one(header);
    end

  logic checked_valid;
  logic [3:0] checked_good, checked_chec, checked_idle, checked_behind_idle;
  logic [3:0][15:0] checked_pli, checked_syndrome;
  logic [95:0] checked_earlier;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= '0;
      older <= '0;
      oldest <= '0;
      checked_valid <= 1'b0;
      checked_behind_idle <= '0;
    end else begin
      checked_valid <= word_valid;
      if (word_valid) {oldest, older, previous} <= {older, previous, word};
      if (checked_valid) checked_behind_idle <= checked_idle;
    end
    checked_good <= candidate_good;
    checked_chec <= candidate_chec;
    checked_pli <= candidate_pli;
    checked_syndrome <= candidate_syndrome;
    checked_idle <= candidate_idle;
    checked_earlier <= earlier;
  end

  // DELINEATION
  // next_end counts from the first byte of the coming word to the last byte of the next header.
  logic [11:0] next_end;

  logic header_here, accept, fail, found, has_header;
  logic [1:0] expected, found_at, header_at;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] header_pli;                  // PLI of the header taken this cycle, bits 14:11 unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] hunt_mask, hunting;
  logic [10:0] length;
  logic [1:0] state_next;

  assign expected = next_end[1:0];
  assign header_here = state != HUNT & next_end < 12'd4;
  assign accept = header_here & checked_good[expected];
  assign fail = header_here & ~checked_good[expected];

  always_comb begin
    hunt_mask = '0;
    if (state == HUNT) hunt_mask = 4'b1111;
    else if (fail) hunt_mask = 4'b1110 << expected;
    hunting = checked_good & hunt_mask;
    found = |hunting;
    found_at = hunting[0] ? 2'd0 : hunting[1] ? 2'd1 : hunting[2] ? 2'd2 : 2'd3;
    has_header = accept | found;
    header_at = accept ? expected : found_at;
    header_pli = checked_pli[header_at];
    length = header_pli[10:0];

    state_next = state;
    if (accept) state_next = SYNC;
    else if (found) state_next = PRESYNC;
    else if (fail) state_next = HUNT;
  end

  // A failed header one bit away from a frame header hid that frame's payload.
  logic hidden_frame, missed_payload;

  always_comb begin
    logic [15:0] syndrome;
    syndrome = checked_syndrome[expected];
    hidden_frame = syndrome != 16'd0 & at_most_one(32'(syndrome));
    for (int i = 0; i < 16; i++)
      if (syndrome == chec(16'(1 << i))) hidden_frame = 1'b1;
    hidden_frame = hidden_frame & ~checked_idle[expected];
  end

  always_ff @(posedge clk)
    if (rst) missed_payload <= 1'b0;
    else if (checked_valid & fail) missed_payload <= hidden_frame;
    else if (checked_valid & has_header) missed_payload <= 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      state <= HUNT;
      next_end <= '0;
      loss_event <= 1'b0;
      chec_event <= 1'b0;
    end else begin
      loss_event <= checked_valid & fail & state == SYNC;
      chec_event <= checked_valid & fail & state == SYNC & ~checked_chec[expected];
      if (checked_valid) begin
        state <= state_next;
        if (has_header) next_end <= 12'(header_at) + 12'(length);
        else next_end <= next_end - 12'd4;
      end
    end

  // FRAME WORDS
  // Word i of a frame is the four bytes that end at its header's byte position in the (i + 1)th
  // line word after the header, so one selection per frame aligns every word. A frame's last
  // word ends at or before the next header's last byte, so two frames never share a line word.
  logic frame_active, frame_first, frame_port;
  logic [1:0] frame_at, frame_tail;
  logic [9:0] frame_left;
  logic [63:0] line_window;

  assign line_window = {older, previous};

  always_ff @(posedge clk)
    if (rst) frame_active <= 1'b0;
    else if (checked_valid) begin
      if (has_header & length != 11'd0) frame_active <= 1'b1;
      else if (frame_left == 10'd1) frame_active <= 1'b0;
    end

  always_ff @(posedge clk)
    if (checked_valid) begin
      if (has_header & length != 11'd0) begin
        frame_first <= 1'b1;
        frame_at <= header_at;
        frame_tail <= length[1:0];
        frame_left <= 10'(frame_words(16'(length)));
        frame_port <= header_pli[15];
      end else if (frame_active) begin
        frame_first <= 1'b0;
        frame_left <= frame_left - 10'd1;
      end
    end

  logic payload_valid, payload_first, payload_before_last, payload_last, payload_port, payload_reseed;
  logic [1:0] payload_tail;
  logic [42:0] payload_seed;
  logic [31:0] payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_valid <= 1'b0;
      payload_reseed <= 1'b0;
    end else begin
      payload_valid <= checked_valid & frame_active;
      // A hunted header behind a missed payload seeds the descrambler from the bytes ahead of it.
      payload_reseed <= checked_valid & found & ~accept & (length != 11'd0 | missed_payload)
                      & ~checked_behind_idle[header_at];
    end
    payload <= line_window[63 - 8 * frame_at - 8 -: 32];
    payload_first <= frame_first;
    payload_before_last <= frame_left == 10'd2;
    payload_last <= frame_left == 10'd1;
    payload_tail <= frame_tail;
    payload_port <= frame_port;
    payload_seed <= 43'(checked_earlier >> (24 - 8 * header_at));
  end

  // DESCRAMBLER
  // Every word of a frame brings four payload bytes except the last, which brings L mod 4 (four
  // for 0). A seed is loaded after the word of the frame before, which ends in the same line word.
  logic [42:0] history;
  logic [2:0] payload_count;
  logic [31:0] clear;
  logic clear_valid, clear_first, clear_before_last, clear_last, clear_port;
  logic [1:0] clear_tail;

  assign payload_count = payload_last & payload_tail != 2'd0 ? {1'b0, payload_tail} : 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= payload_valid;
      if (payload_reseed) history <= payload_seed;
      else if (payload_valid)
        case (payload_count)
          3'd1:    history <= {history[34:0], payload[31:24]};
          3'd2:    history <= {history[26:0], payload[31:16]};
          3'd3:    history <= {history[18:0], payload[31:8]};
          default: history <= {history[10:0], payload};
        endcase
    end

    for (int i = 0; i < 4; i++)
      clear[31 - 8 * i -: 8] <= 3'(i) < payload_count ? payload[31 - 8 * i -: 8] ^ history[42 - 8 * i -: 8] : 8'd0;
    clear_first <= payload_first;
    clear_before_last <= payload_before_last;
    clear_last <= payload_last;
    clear_tail <= payload_tail;
    clear_port <= payload_port;
  end

  // CRC WORDS
  // The FCS is taken over the frame padded in front to whole words, so the CRC only ever steps
  // by a word and the padding is absorbed by the start value. A CRC word is the frame word
  // moved back by the padding, with the bytes it lacks taken from the word before.
  logic [31:0] clear_previous, crc_word;
  logic [1:0] zeros, crc_zeros;
  logic crc_valid, crc_first, crc_last, crc_port;

  assign zeros = 2'd0 - clear_tail;

  always_ff @(posedge clk) begin
    if (rst) crc_valid <= 1'b0;
    else crc_valid <= clear_valid;
    if (clear_valid) clear_previous <= clear;
    crc_word <= 32'({clear_first ? 32'd0 : clear_previous, clear} >> {zeros, 3'd0});
    crc_first <= clear_first;
    crc_last <= clear_last;
    crc_zeros <= zeros;
    crc_port <= clear_port;
  end

  // FCS CHECK
  logic [31:0] crc;
  logic verdict, verdict_port;

  always_ff @(posedge clk) begin
    if (rst) verdict <= 1'b0;
    else verdict <= crc_valid & crc_last;
    verdict_port <= crc_port;
    if (crc_valid) crc <= crc32_word(crc_first ? crc32_start(crc_zeros) : crc, crc_word);
  end

  // TRANSMITTER WORDS
  // The FCS ends in the frame's last word, so the last data byte is always in the word before
  // it. That word is held for the FCS verdict, and the others wait two cycles, so it leaves
  // behind its own frame's words and ahead of the next frame's first word.
  logic [31:0] held_word;
  logic [1:0] held_bytes;
  logic [1:0] emit_valid, emit_first, emit_port;
  logic [1:0][31:0] emit_data;
  logic verdict_good;

  always_ff @(posedge clk) begin
    if (rst) emit_valid <= '0;
    else emit_valid <= {emit_valid[0], clear_valid & ~clear_before_last & ~clear_last};
    emit_data <= {emit_data[0], clear};
    emit_first <= {emit_first[0], clear_first};
    emit_port <= {emit_port[0], clear_port};
    if (clear_valid & clear_before_last) begin
      for (int i = 0; i < 4; i++)
        held_word[31 - 8 * i -: 8] <= clear_tail == 2'd0 | 2'(i) < clear_tail ? clear[31 - 8 * i -: 8] : 8'd0;
      held_bytes <= clear_tail;
    end
  end

  assign verdict_good = crc == FCS_RESIDUE;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
      fcs_event <= '0;
    end else begin
      wr_valid <= '0;
      fcs_event <= '0;
      if (verdict) begin
        wr_valid[verdict_port] <= 1'b1;
        fcs_event[verdict_port] <= ~verdict_good;
      end else if (emit_valid[1]) begin
        wr_valid[emit_port[1]] <= 1'b1;
      end
    end
    wr_data <= verdict ? held_word : emit_data[1];
    wr_first <= ~verdict & emit_first[1];
    wr_last <= verdict;
    wr_good <= verdict & verdict_good;
    wr_last_bytes <= held_bytes;
  end

endmodule
