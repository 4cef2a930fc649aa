// Word-clock monitor of our transmitter's four lanes, from the reset comma on, with column parsing.
module tb_lane_monitor #(
  parameter string NAME = "lanes",
  parameter bit JUDGE_DISPARITY = 1,        // 0 counts disparity errors without failing on them
  parameter int ALIGN_BITS = 40             // the reset comma must end within this many bits
) (
  input logic        clk,
  input logic        rst,                   // the transmitter's reset, as it samples it
  input logic [15:0] lane_bits              // lane n in [4n+3:4n], bit 4n first on the line
);
  import tb_pkg::*;

  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS = 10'b1100000101;

  int failures = 0;
  int shown = 0;

  function automatic void fail(string what);
    failures++;
    if (shown++ < 24) $display("FAIL %s at %0.3f us: %s", NAME, $realtime / 1000.0, what);
  endfunction

  // RESETS
  // The bits sampled at an edge were registered at the edge before, so they belong to the
  // reset state that the transmitter saw there.
  logic reset_before = 1;
  int resets = 0;

  // LANES
  typedef struct {
    bit control;
    logic [7:0] value;
    bit error;
  } symbol_t;

  logic [9:0] shift [4];
  bit hunting [4];
  bit missed [4];
  int bits_since_release [4];
  int phase_bits [4];
  logic disparity [4];
  int symbols_since_reset [4];
  symbol_t symbols [4][$];

  longint symbols_checked [4];
  int code_errors [4];
  int disparity_errors [4];

  always @(posedge clk) begin
    logic [15:0] bits;
    bits = lane_bits;
    if (reset_before) begin
      for (int j = 0; j < 4; j++) begin
        shift[j] = '0;
        hunting[j] = 1;
        missed[j] = 0;
        bits_since_release[j] = 0;
        phase_bits[j] = 0;
        symbols[j].delete();
      end
      abort_column();
    end else begin
      if (bits_since_release[0] == 0) resets++;
      for (int j = 0; j < 4; j++)
        for (int b = 0; b < 4; b++) take_bit(j, bits[4 * j + b]);
      assemble();
    end
    reset_before = rst;
  end

  // ALIGNMENT AND DECODING
  // Only the zeros of the reset may come before the comma, so no symbol after the reset goes
  // unchecked. The comma's own form sets the disparity it was sent at.
  function automatic void take_bit(int j, logic value);
    logic leaving;
    leaving = shift[j][9];
    shift[j] = {shift[j][8:0], value};
    bits_since_release[j]++;
    if (hunting[j]) begin
      if (bits_since_release[j] > 10 && leaving !== 1'b0 && !missed[j]) begin
        fail($sformatf("lane %0d sent a 1 before its reset comma, %0d bits after the release",
                       j, bits_since_release[j] - 10));
        missed[j] = 1;
      end
      if (bits_since_release[j] >= 10 && (shift[j] == COMMA_MINUS || shift[j] == COMMA_PLUS)) begin
        hunting[j] = 0;
        disparity[j] = shift[j] == COMMA_PLUS;
        symbols_since_reset[j] = 0;
        phase_bits[j] = 10;
      end else if (bits_since_release[j] == ALIGN_BITS && !missed[j]) begin
        fail($sformatf("lane %0d: no K28.5 within %0d bits of the release", j, ALIGN_BITS));
        missed[j] = 1;
      end
      if (hunting[j]) return;
    end else phase_bits[j]++;

    if (phase_bits[j] == 10) begin
      decoded_t decoded;
      symbol_t symbol;
      phase_bits[j] = 0;
      decoded = decode(shift[j], disparity[j]);
      symbols_checked[j]++;
      if (decoded.code_error) begin
        code_errors[j]++;
        fail($sformatf("lane %0d: symbol %0d after the reset, %b, is no code", j, symbols_since_reset[j], shift[j]));
      end else if (decoded.disparity_error) begin
        string running = disparity[j] ? "plus" : "minus";
        disparity_errors[j]++;
        if (JUDGE_DISPARITY)
          fail($sformatf("lane %0d: symbol %0d after the reset, %b, is coded for the other disparity, the running disparity being %s",
                         j, symbols_since_reset[j], shift[j], running));
      end
      disparity[j] = decoded.disparity;
      symbols_since_reset[j]++;
      symbol.control = decoded.control;
      symbol.value = decoded.value;
      symbol.error = decoded.code_error | decoded.disparity_error;
      symbols[j].push_back(symbol);
    end
  endfunction

  // COLUMNS
  // The lanes leave the transmitter together, so a column is complete when every lane holds a symbol.
  typedef enum {OUTSIDE, IN_FRAME, IN_WORD} parse_state_t;
  parse_state_t parse_state = OUTSIDE;
  logic [63:0] word;
  int word_columns = 0;
  real word_start_ns = 0.0;

  logic [63:0] words [$];                   // control words in order, a symbol error flips bit 0
  real word_times [$];                      // end of each word's K28.0 column on the lanes
  longint frames = 0, words_seen = 0, column_errors = 0;
  bit in_frame = 0, in_word = 0;

  function automatic bit all_present();
    for (int j = 0; j < 4; j++) if (symbols[j].size() == 0) return 0;
    return 1;
  endfunction

  function automatic void abort_column();
    parse_state = OUTSIDE;
    in_frame = 0;
    in_word = 0;
  endfunction

  function automatic void assemble();
    while (all_present()) begin
      logic [3:0] control;
      logic [31:0] data;
      bit error = 0;
      for (int j = 0; j < 4; j++) begin
        symbol_t symbol = symbols[j].pop_front();
        control[3 - j] = symbol.control;
        data[31 - 8 * j -: 8] = symbol.value;
        error |= symbol.error;
      end
      if (control != 4'h0 && (control != 4'hF || data != {4{data[7:0]}})) begin
        column_errors++;
        fail($sformatf("column %h with K flags %b is neither data nor one K code", data, control));
        abort_column();
        continue;
      end
      take_column(control == 4'hF, data, error);
    end
  endfunction

  function automatic void take_column(bit control, logic [31:0] data, bit error);
    logic [7:0] code = data[7:0];
    case (parse_state)
      OUTSIDE:
        if (control && code == K27_7) begin
          parse_state = IN_FRAME;
          in_frame = 1;
        end else if (control && code == K28_0) begin
          parse_state = IN_WORD;
          in_word = 1;
          word_columns = 0;
          word_start_ns = $realtime;
        end else if (!control || code != K28_5) begin
          column_errors++;
          fail($sformatf("column %h outside a frame", data));
        end
      IN_FRAME:
        if (control) begin
          parse_state = OUTSIDE;
          in_frame = 0;
          if (code == K29_7) frames++;
        end
      IN_WORD:
        if (control) begin
          column_errors++;
          fail($sformatf("K column %h inside a control word", data));
          parse_state = OUTSIDE;
          in_word = 0;
        end else begin
          word = {word[31:0], data};
          if (++word_columns == 2) begin
            words.push_back(error ? word ^ 64'h1 : word);
            word_times.push_back(word_start_ns);
            words_seen++;
            parse_state = OUTSIDE;
            in_word = 0;
          end
        end
    endcase
  endfunction

  function automatic string summary();
    return $sformatf("%s: %0d resets, %0d symbols a lane, %0d code and %0d disparity errors, %0d frames, %0d control words",
                     NAME, resets, symbols_checked[0], code_errors.sum(), disparity_errors.sum(), frames, words_seen);
  endfunction

  // A lane still hunting at the end has gone unchecked since its last reset.
  function automatic int verdict();
    for (int j = 0; j < 4; j++)
      if (hunting[j] || symbols_checked[j] == 0) fail($sformatf("lane %0d is not aligned at the end", j));
    return failures;
  endfunction
endmodule
