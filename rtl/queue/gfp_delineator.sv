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
  // Groups of one to four bytes are gathered into whole words; at most three bytes wait.
  logic [55:0] gather, gather_in;
  logic [2:0] gather_count;
  logic [3:0] gather_total;
  logic [31:0] masked;
  logic word_valid;
  logic [31:0] word;

  always_comb begin
    masked = eth_in_data;
    for (int i = 0; i < 4; i++) if (3'(i) >= eth_in_count) masked[31 - 8 * i -: 8] = 8'd0;
  end

  assign gather_in = gather | ({masked, 24'd0} >> {gather_count[1:0], 3'd0});
  assign gather_total = 4'(gather_count) + 4'(eth_in_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      gather <= '0;
      gather_count <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= eth_in_valid & gather_total >= 4'd4;
      if (eth_in_valid) begin
        if (gather_total >= 4'd4) begin
          word <= gather_in[55:24];
          gather <= {gather_in[23:0], 32'd0};
          gather_count <= 3'(gather_total - 4'd4);
        end else begin
          gather <= gather_in;
          gather_count <= 3'(gather_total);
        end
      end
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
  logic [31:0] checked_word;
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
    checked_word <= word;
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
  logic [1:0] low;
  logic [2:0] count;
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

    if (has_header) begin
      low = header_at + 2'd1;
      count = length == 11'd0 ? 3'd0 : 3'd3 - 3'(header_at);
    end else if (state != HUNT & ~fail) begin
      low = 2'd0;
      count = next_end >= 12'd7 ? 3'd4 : 3'(next_end - 12'd3);
    end else begin
      low = 2'd0;
      count = 3'd0;
    end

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

  logic payload_valid, payload_start, payload_deliver, payload_port, payload_reseed;
  logic [42:0] payload_seed;
  logic [31:0] payload;
  logic [2:0] payload_count;
  logic [10:0] payload_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      next_end <= '0;
      payload_valid <= 1'b0;
      loss_event <= 1'b0;
      chec_event <= 1'b0;
    end else begin
      payload_valid <= checked_valid;
      loss_event <= checked_valid & fail & state == SYNC;
      chec_event <= checked_valid & fail & state == SYNC & ~checked_chec[expected];
      if (checked_valid) begin
        state <= state_next;
        if (has_header) next_end <= 12'(header_at) + 12'(length);
        else next_end <= next_end - 12'd4;
      end
    end
    payload <= checked_word << {low, 3'd0};
    payload_count <= count;
    payload_start <= has_header & length != 11'd0;
    payload_deliver <= has_header;
    // A hunted header behind a missed payload seeds the descrambler from the bytes ahead of it.
    payload_reseed <= found & ~accept & (length != 11'd0 | missed_payload) & ~checked_behind_idle[header_at];
    payload_seed <= 43'(checked_earlier >> (24 - 8 * header_at));
    payload_port <= header_pli[15];
    payload_length <= length;
  end

  // DESCRAMBLER
  logic [42:0] history, state_bits;
  logic [31:0] clear;
  logic clear_valid, clear_start, clear_deliver, clear_port;
  logic [2:0] clear_count;
  logic [10:0] clear_length;

  assign state_bits = payload_reseed ? payload_seed : history;

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= payload_valid;
      if (payload_valid)
        case (payload_count)
          3'd1:    history <= {state_bits[34:0], payload[31:24]};
          3'd2:    history <= {state_bits[26:0], payload[31:16]};
          3'd3:    history <= {state_bits[18:0], payload[31:8]};
          3'd4:    history <= {state_bits[10:0], payload};
          default: history <= state_bits;
        endcase
    end

    for (int i = 0; i < 4; i++)
      clear[31 - 8 * i -: 8] <= 3'(i) < payload_count ? payload[31 - 8 * i -: 8] ^ state_bits[42 - 8 * i -: 8] : 8'd0;
    clear_count <= payload_count;
    clear_start <= payload_start;
    clear_deliver <= payload_deliver;
    clear_port <= payload_port;
    clear_length <= payload_length;
  end

  // FRAME ASSEMBLY
  // The FCS is taken over the frame padded in front to whole words, so the CRC only ever
  // steps by a word; the padding is absorbed by the start value. The frame toward the
  // transmitter is assembled separately from its first byte, and its last word waits for
  // the FCS verdict.
  logic active, first, port;
  logic [10:0] data_left;
  logic [9:0] crc_left;
  logic [55:0] crc_gather, out_gather;
  logic [2:0] crc_count, out_count;
  logic [31:0] held_word;
  logic [1:0] held_bytes;
  logic [1:0] zeros;

  logic a_active, a_first;
  logic [10:0] a_data_left;
  logic [9:0] a_crc_left;
  logic [55:0] a_crc_gather, a_out_gather, crc_in, out_in, in_bytes, data_bytes;
  logic [2:0] a_crc_count, a_out_count, in_count, data_count;
  logic [3:0] crc_total, out_total;
  logic crc_step, emit, complete;

  always_comb begin
    a_active = active;
    a_first = first;
    a_data_left = data_left;
    a_crc_left = crc_left;
    a_crc_gather = crc_gather;
    a_crc_count = crc_count;
    a_out_gather = out_gather;
    a_out_count = out_count;
    zeros = 2'd0 - clear_length[1:0];
    if (clear_valid & clear_start) begin
      a_active = clear_deliver;
      a_first = 1'b1;
      a_data_left = clear_length - 11'd4;
      a_crc_left = 10'((12'(clear_length) + 12'(zeros)) >> 2);
      a_crc_gather = '0;
      a_crc_count = 3'(zeros);
      a_out_gather = '0;
      a_out_count = '0;
    end

    in_count = clear_valid & a_active ? clear_count : 3'd0;
    in_bytes = {clear, 24'd0};
    data_count = 11'(in_count) > a_data_left ? 3'(a_data_left) : in_count;
    data_bytes = in_bytes;
    for (int i = 0; i < 4; i++) if (3'(i) >= data_count) data_bytes[55 - 8 * i -: 8] = 8'd0;

    crc_in = a_crc_gather | (in_count == 3'd0 ? 56'd0 : in_bytes >> {a_crc_count[1:0], 3'd0});
    crc_total = 4'(a_crc_count) + 4'(in_count);
    crc_step = a_active & crc_total >= 4'd4;

    out_in = a_out_gather | (data_bytes >> {a_out_count[1:0], 3'd0});
    out_total = 4'(a_out_count) + 4'(data_count);
    complete = data_count != 3'd0 & a_data_left == 11'(data_count);
    emit = a_active & out_total >= 4'd4 & ~(complete & out_total == 4'd4);
  end

  logic crc_valid, crc_first, crc_last, crc_port;
  logic [1:0] crc_zeros;
  logic [31:0] crc_word;
  logic [1:0] emit_valid, emit_first, emit_port;
  logic [1:0][31:0] emit_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      crc_valid <= 1'b0;
      emit_valid <= '0;
    end else begin
      active <= a_active & ~(crc_step & a_crc_left == 10'd1);
      crc_valid <= crc_step;
      emit_valid <= {emit_valid[0], emit};
    end

    if (clear_valid & clear_start) begin
      port <= clear_port;
      crc_first <= 1'b1;
      crc_zeros <= zeros;
    end else if (crc_valid) begin
      crc_first <= 1'b0;
    end
    first <= a_first & ~emit;
    data_left <= a_data_left - 11'(data_count);
    crc_left <= a_crc_left - 10'(crc_step);
    crc_gather <= crc_step ? {crc_in[23:0], 32'd0} : crc_in;
    crc_count <= 3'(crc_total - (crc_step ? 4'd4 : 4'd0));
    crc_word <= crc_in[55:24];
    crc_last <= a_crc_left == 10'd1;
    crc_port <= clear_valid & clear_start ? clear_port : port;

    if (complete) begin
      held_word <= out_total > 4'd4 ? {out_in[23:0], 8'd0} : out_in[55:24];
      held_bytes <= 2'(out_total);
    end
    out_gather <= emit ? {out_in[23:0], 32'd0} : out_in;
    if (complete) out_count <= '0;
    else out_count <= 3'(out_total - (emit ? 4'd4 : 4'd0));

    // Normal words wait two cycles, so a frame's last word, sent on the FCS verdict, always
    // leaves behind the frame's other words and ahead of the next frame's first word.
    emit_data <= {emit_data[0], out_in[55:24]};
    emit_first <= {emit_first[0], a_first};
    emit_port <= {emit_port[0], clear_valid & clear_start ? clear_port : port};
  end

  // FCS CHECK
  // crc_first marks the first word of the frame in the stage ahead, which starts from the
  // padding's start value.
  logic [31:0] crc;
  logic verdict, verdict_port;

  always_ff @(posedge clk) begin
    if (rst) verdict <= 1'b0;
    else verdict <= crc_valid & crc_last;
    verdict_port <= crc_port;
    if (crc_valid) crc <= crc32_word(crc_first ? crc32_start(crc_zeros) : crc, crc_word);
  end

  // TRANSMITTER WORDS
  logic verdict_good;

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
