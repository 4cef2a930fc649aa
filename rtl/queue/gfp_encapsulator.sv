// GFP-F framing of the prefetched frames into a gapless word stream for the mapper.
module gfp_encapsulator
  import queue_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // prefetch FIFO
  input  logic        frame_valid,
  input  logic [19:0] frame_descriptor,
  output logic        frame_start,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,

  // mapper
  output logic        eth_valid,
  input  logic        eth_ready,
  output logic [31:0] eth_data
);

  // UNIT SOURCE
  // A unit is the next core header or idle, one payload word, or a short last payload word
  // together with the header behind it. Joining the two keeps the packer at one word a cycle.
  logic in_frame;
  logic [8:0] words_left;
  logic [1:0] tail;
  logic [42:0] history;

  logic run, need_unit, unit_ok, take_unit, last_word, joined, start_ok;
  logic held_valid;
  logic [31:0] held_word;
  logic [31:0] next_header, scrambled;
  logic [2:0] payload_bytes;
  logic [3:0] unit_bytes;
  logic [55:0] unit;

  // A frame starts only with its first word at the FIFO head, so its payload follows the header
  // without a gap.
  assign start_ok = frame_valid & word_valid;
  assign next_header = start_ok ? core_header({frame_descriptor[19], frame_descriptor[14:0]})
                                : CORE_HEADER_MASK;
  assign last_word = words_left == 9'd1;
  assign joined = last_word & tail != 2'd0;
  assign payload_bytes = last_word & tail != 2'd0 ? {1'b0, tail} : 3'd4;

  // x^43 + 1: each payload bit is sent XOR the bit sent 43 payload bits before it.
  assign scrambled = held_word ^ history[42:11];

  always_comb begin
    unit = '0;
    unit_bytes = 4'd4;
    if (!in_frame) begin
      unit[55:24] = next_header;
    end else if (joined) begin
      case (tail)
        2'd1:    unit = {scrambled[31:24], next_header, 16'd0};
        2'd2:    unit = {scrambled[31:16], next_header, 8'd0};
        default: unit = {scrambled[31:8], next_header};
      endcase
      unit_bytes = 4'd4 + 4'(tail);
    end else begin
      unit[55:24] = scrambled;
    end
  end

  assign unit_ok = ~in_frame | held_valid;
  assign take_unit = need_unit & unit_ok;
  assign frame_start = take_unit & (~in_frame | joined) & start_ok;

  // WORD REGISTER
  // The payload word is registered between the prefetch block RAM and the scrambler. It is
  // loaded only with words of the frame being sent, so a purge behind that frame never finds
  // one of its own words here.
  logic consume, load;
  logic [8:0] to_take;

  assign consume = take_unit & in_frame;
  assign load = word_valid & (~held_valid | consume) & (to_take != 9'd0 | frame_start);
  assign word_ready = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      to_take <= '0;
    end else begin
      if (load) held_valid <= 1'b1;
      else if (consume) held_valid <= 1'b0;
      if (frame_start) to_take <= frame_words(frame_descriptor[15:0]) - 9'd1;
      else if (load) to_take <= to_take - 9'd1;
    end
    if (load) held_word <= word_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      history <= '0;
    end else if (take_unit) begin
      if (frame_start) begin
        in_frame <= 1'b1;
        words_left <= frame_words(frame_descriptor[15:0]);
        tail <= frame_descriptor[1:0];
      end else if (in_frame) begin
        if (last_word) in_frame <= 1'b0;
        words_left <= words_left - 9'd1;
      end

      if (in_frame)
        case (payload_bytes)
          3'd1:    history <= {history[34:0], scrambled[31:24]};
          3'd2:    history <= {history[26:0], scrambled[31:16]};
          3'd3:    history <= {history[18:0], scrambled[31:8]};
          default: history <= {history[10:0], scrambled};
        endcase
    end
  end

  // PACKER
  // Up to ten bytes wait here, left-aligned; a word leaves whenever four are present.
  logic [79:0] pack, combined;
  logic [3:0] pack_count;
  logic produce;
  logic [31:0] produced;

  assign need_unit = run & pack_count < 4'd4;
  assign combined = pack | ({unit, 24'd0} >> {pack_count[1:0], 3'd0});
  assign produce = run & (pack_count >= 4'd4 | take_unit);
  assign produced = pack_count >= 4'd4 ? pack[79:48] : combined[79:48];

  always_ff @(posedge clk) begin
    if (rst) begin
      pack <= '0;
      pack_count <= '0;
    end else if (run) begin
      if (pack_count >= 4'd4) begin
        pack <= {pack[47:0], 32'd0};
        pack_count <= pack_count - 4'd4;
      end else if (take_unit) begin
        pack <= {combined[47:0], 32'd0};
        pack_count <= pack_count + unit_bytes - 4'd4;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^frame_descriptor[18:16];
  /* verilator lint_on UNUSEDSIGNAL */

  // OUTPUT
  // Two words wait in a pair of registers that are written and read in turn.
  logic [1:0] out_count;
  logic [31:0] out_first, out_second;
  logic out_read, out_write;
  logic pop;

  assign run = out_count != 2'd2;
  assign eth_valid = out_count != 2'd0;
  assign eth_data = out_read ? out_second : out_first;
  assign pop = eth_valid & eth_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
      out_read <= 1'b0;
      out_write <= 1'b0;
    end else begin
      out_count <= out_count + 2'(produce) - 2'(pop);
      if (pop) out_read <= ~out_read;
      if (produce) out_write <= ~out_write;
    end

    if (produce & ~out_write) out_first <= produced;
    if (produce & out_write) out_second <= produced;
  end

endmodule
