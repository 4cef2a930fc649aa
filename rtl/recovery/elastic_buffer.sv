// Elastic buffer of one circuit: 4,096 words of 18 bits, written bytewise and read at the NCO wraps.
module elastic_buffer
  import recovery_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic [7:0]  write_data,      // first bit in bit 7
  input  logic [3:0]  write_count,     // 1 to 8
  input  logic        wrap,
  input  logic        ais,
  input  logic        jump_valid,
  input  logic [11:0] jump_words,      // base change modulo 73,728, in whole words
  input  logic [4:0]  jump_bits,       // and the remaining 0 to 17 bits
  output logic [19:0] written,         // W, modulo M
  output logic        tdata
);

  // STORAGE
  // Storage starts at 0, which is also the block RAM's configured content,
  // and a reset does not clear it. A read of the word written in the same
  // cycle is never used (the bypass registers serve it), so synthesis need
  // not resolve the collision.
  (* no_rw_check *)
  logic [17:0] storage [0:BUFFER_WORDS-1];

  // Two words an iteration keep the loop under the parser's unroll limit of 4,000.
  initial
    for (int pair = 0; pair < BUFFER_WORDS / 2; pair++) begin
      storage[2 * pair] = '0;
      storage[2 * pair + 1] = '0;
    end

  logic        store_valid;
  logic [11:0] store_address;
  logic [17:0] store_word;
  logic        last_valid;           // store_word holds the newest complete word
  logic [11:0] older_address;
  logic [17:0] older_word;
  logic        older_valid;          // and older_word the one before it
  logic [11:0] read_word;
  logic [17:0] read_block;
  logic [17:0] read_data;

  // The read data is registered twice, so a word is served from storage only
  // from five cycles after it completed, and from a bypass register before.
  always_ff @(posedge clk) begin
    if (store_valid)
      storage[store_address] <= store_word;
    read_block <= storage[read_word];
    read_data <= read_block;
  end

  // WRITE ASSEMBLER
  logic [11:0] write_word;
  logic [4:0]  write_bit;              // bits already in the partial word
  logic [17:0] partial;
  logic [7:0]  reversed;
  logic [7:0]  fill_mask;
  logic [25:0] spread;
  logic [25:0] spread_mask;
  logic [25:0] merged;
  logic [5:0]  filled;
  logic [20:0] written_sum;
  logic [20:0] written_wrapped;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reversed[i] = write_data[7 - i];
      fill_mask[i] = 4'(i) < write_count;
    end
    spread = {18'd0, reversed & fill_mask} << write_bit;
    spread_mask = {18'd0, fill_mask} << write_bit;
    merged = ({8'd0, partial} & ~spread_mask) | spread;
    filled = {1'b0, write_bit} + {2'b0, write_count};
    written_sum = {1'b0, written} + {17'd0, write_count};
    written_wrapped = written_sum - {1'b0, COUNT_MODULUS};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      write_word <= '0;
      write_bit <= '0;
      store_valid <= 1'b0;
      last_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      store_valid <= 1'b0;
      if (write_valid) begin
        written <= written_wrapped[20] ? written_sum[19:0] : written_wrapped[19:0];
        if (filled >= 6'(WORD_BITS)) begin
          store_valid <= 1'b1;
          last_valid <= 1'b1;
          older_valid <= last_valid;
          write_word <= write_word + 12'd1;
          write_bit <= 5'(filled - 6'(WORD_BITS));
        end else begin
          write_bit <= filled[4:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      if (filled >= 6'(WORD_BITS)) begin
        store_word <= merged[17:0];
        store_address <= write_word;
        older_word <= store_word;
        older_address <= store_address;
        partial <= {10'd0, merged[25:18]};
      end else begin
        partial <= merged[17:0];
      end
    end
  end

  // READER
  // Only TDATA takes the wrap in its own cycle. The address advances one
  // cycle later, which no read can see because wraps are at least 36 cycles
  // apart, and this keeps the NCO carry off the address adders.
  logic [4:0]  read_bit;
  logic        read_step;            // wrap of the previous cycle
  logic        bit_value;
  logic [5:0]  jump_sum;

  always_comb begin
    if (read_word == write_word && read_bit < write_bit)
      bit_value = partial[read_bit];
    else if (last_valid && read_word == store_address)
      bit_value = store_word[read_bit];
    else if (older_valid && read_word == older_address)
      bit_value = older_word[read_bit];
    else
      bit_value = read_data[read_bit];
    jump_sum = {1'b0, read_bit} + {1'b0, jump_bits} + {5'd0, read_step};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
      read_bit <= '0;
      read_step <= 1'b0;
      tdata <= 1'b1;
    end else begin
      read_step <= wrap;
      if (wrap)
        tdata <= ais | bit_value;
      if (jump_valid) begin
        if (jump_sum >= 6'(WORD_BITS)) begin
          read_bit <= 5'(jump_sum - 6'(WORD_BITS));
          read_word <= read_word + jump_words + 12'd1;
        end else begin
          read_bit <= jump_sum[4:0];
          read_word <= read_word + jump_words;
        end
      end else if (read_step) begin
        if (read_bit == 5'(WORD_BITS - 1)) begin
          read_bit <= '0;
          read_word <= read_word + 12'd1;
        end else begin
          read_bit <= read_bit + 5'd1;
        end
      end
    end
  end

endmodule
