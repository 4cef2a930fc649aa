// Modem-side link receiver: samples four lanes on the forwarded clock, aligns, decodes and parses columns.
module tb_link_rx #(
  parameter string NAME = "link"
) (
  input logic [3:0] lane,
  input logic fclk
);
  import tb_pkg::*;

  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS = 10'b1100000101;

  // SAMPLING
  // The phase of the data against the forwarded clock is measured once the clock has run steadily
  // for 256 edges, and every bit is then sampled half a bit after its transition, whatever the
  // sender's clock phase. After a stop of the clock the phase is measured again while the old
  // one stays in use, so a sender that kept its phase loses no bit.
  real last_clock_ns = 0.0;
  real clock_period_ns = 4.0;
  real sample_delay_ns = -1.0;
  int steady_edges = 0;
  longint samples = 0;
  event calibrate;

  always @(fclk) begin
    real interval;
    interval = $realtime - last_clock_ns;
    last_clock_ns = $realtime;
    if (interval > 0.9 * clock_period_ns && interval < 1.1 * clock_period_ns) begin
      steady_edges++;
      if (steady_edges == 256) ->calibrate;
    end else begin
      if (steady_edges < 256 && interval < 20.0) clock_period_ns = interval;
      if (interval > 20.0) steady_edges = 0;
    end
    if (sample_delay_ns > 0.0) #(sample_delay_ns);
    if (sample_delay_ns >= 0.0) begin
      samples++;
      for (int j = 0; j < 4; j++) take_bit(j, lane[j]);
    end
  end

  initial forever begin
    real phase;
    real phase_sum;
    @(calibrate);
    phase_sum = 0.0;
    repeat (64) begin
      @(lane);
      phase = $realtime - last_clock_ns;
      if (phase > clock_period_ns - 0.05) phase -= clock_period_ns;
      phase_sum += phase;
    end
    sample_delay_ns = phase_sum / 64.0 + clock_period_ns / 2.0;
    while (sample_delay_ns >= clock_period_ns - 0.05) sample_delay_ns -= clock_period_ns;
    if (sample_delay_ns < 0.0) sample_delay_ns = 0.0;
  end

  // ALIGNMENT AND DECODING
  logic [9:0] shift [4] = '{0, 0, 0, 0};
  int phase_bits [4] = '{0, 0, 0, 0};
  bit locked [4] = '{0, 0, 0, 0};
  logic disparity [4] = '{0, 0, 0, 0};
  bit deskewed = 0;

  typedef struct {
    bit control;
    logic [7:0] value;
    bit error;
    real time_ns;
  } symbol_t;
  symbol_t symbols [4][$];

  int code_errors = 0;
  int disparity_errors = 0;
  int realigns = 0;
  int deskew_errors = 0;
  int max_skew_symbols = 0;
  real first_error_ns = 0.0;

  function automatic void note_error(ref int counter);
    if (code_errors + disparity_errors + realigns + deskew_errors == 0) first_error_ns = $realtime;
    counter++;
  endfunction

  function automatic void take_bit(int j, logic value);
    shift[j] = {shift[j][8:0], value};
    phase_bits[j]++;
    if (shift[j] == COMMA_MINUS || shift[j] == COMMA_PLUS) begin
      if (locked[j] && phase_bits[j] != 10) begin
        note_error(realigns);
        deskewed = 0;
      end
      if (!locked[j]) disparity[j] = shift[j] == COMMA_PLUS;
      locked[j] = 1;
      phase_bits[j] = 10;
    end
    if (locked[j] && phase_bits[j] == 10) begin
      decoded_t decoded = decode(shift[j], disparity[j]);
      symbol_t symbol;
      phase_bits[j] = 0;
      disparity[j] = decoded.disparity;
      if (decoded.code_error) note_error(code_errors);
      if (decoded.disparity_error) note_error(disparity_errors);
      symbol.control = decoded.control;
      symbol.value = decoded.value;
      symbol.error = decoded.code_error | decoded.disparity_error;
      symbol.time_ns = $realtime;
      symbols[j].push_back(symbol);
      assemble();
    end
  endfunction

  // DESKEW
  function automatic bit marker(symbol_t symbol);
    return symbol.control && symbol.value inside {K27_7, K29_7, K28_0};
  endfunction

  function automatic bit all_present();
    for (int j = 0; j < 4; j++) if (symbols[j].size() == 0) return 0;
    return 1;
  endfunction

  function automatic void assemble();
    while (all_present()) begin
      column_t column;
      bit error = 0;
      bit mixed = 0;
      real time_ns = 0.0;
      if (!deskewed) begin
        bit ready = 1;
        for (int j = 0; j < 4; j++) begin
          while (symbols[j].size() != 0 && !marker(symbols[j][0])) void'(symbols[j].pop_front());
          if (symbols[j].size() == 0) ready = 0;
        end
        if (!ready) return;
        for (int j = 1; j < 4; j++)
          if (symbols[j][0].value != symbols[0][0].value) begin
            note_error(deskew_errors);
            for (int k = 0; k < 4; k++) void'(symbols[k].pop_front());
            return;
          end
        for (int j = 0; j < 4; j++) begin
          int lag = $rtoi((symbols[j][0].time_ns - symbols[0][0].time_ns) / (10.0 * clock_period_ns) + 0.5);
          if (lag < 0) lag = -lag;
          if (lag > max_skew_symbols) max_skew_symbols = lag;
        end
        deskewed = 1;
      end
      for (int j = 0; j < 4; j++) begin
        symbol_t symbol = symbols[j].pop_front();
        column.control[3 - j] = symbol.control;
        column.data[31 - 8 * j -: 8] = symbol.value;
        error |= symbol.error;
        if (symbol.time_ns > time_ns) time_ns = symbol.time_ns;
      end
      if (column.control != 4'h0 && column.control != 4'hF) mixed = 1;
      if (column.control == 4'hF && column.data != {4{column.data[7:0]}}) mixed = 1;
      if (mixed) begin
        note_error(deskew_errors);
        deskewed = 0;
        abort_frame();
        continue;
      end
      take_column(column, error, time_ns);
    end
  endfunction

  // COLUMNS
  typedef enum {OUTSIDE, IN_FRAME, IN_WORD} parse_state_t;
  parse_state_t parse_state = OUTSIDE;
  tb_frame frame;
  logic [63:0] word;
  int word_columns = 0;
  int since_idle = 0;

  tb_frame frames [$];
  logic [63:0] words [$];
  real word_times [$];
  event frame_event;
  event word_event;

  longint columns = 0;
  longint idle_columns = 0;
  int framing_errors = 0;
  int idle_gap_errors = 0;
  int max_since_idle = 0;
  int aborted_frames = 0;
  int frames_received = 0;
  int words_received = 0;

  function automatic void abort_frame();
    if (parse_state == IN_FRAME) aborted_frames++;
    parse_state = OUTSIDE;
  endfunction

  function automatic void take_column(column_t column, bit error, real time_ns);
    bit control = column.control == 4'hF;
    logic [7:0] code = column.data[7:0];
    columns++;
    case (parse_state)
      OUTSIDE: begin
        if (control && code == K28_5) begin
          idle_columns++;
          since_idle = 0;
        end else begin
          since_idle++;
          if (since_idle > max_since_idle) max_since_idle = since_idle;
          if (since_idle == 256) idle_gap_errors++;
          if (control && code == K27_7) begin
            frame = new();
            frame.start_ns = time_ns;
            frame.errored = error;
            parse_state = IN_FRAME;
          end else if (control && code == K28_0) begin
            word_columns = 0;
            parse_state = IN_WORD;
          end else framing_errors++;
        end
      end
      IN_FRAME: begin
        if (!control) begin
          for (int i = 3; i >= 0; i--) frame.bytes.push_back(column.data[8 * i +: 8]);
          frame.errored |= error;
        end else if (code == K29_7) begin
          frame.end_ns = time_ns;
          frames.push_back(frame);
          frames_received++;
          parse_state = OUTSIDE;
          ->frame_event;
        end else begin
          framing_errors++;
          abort_frame();
        end
      end
      IN_WORD: begin
        if (!control) begin
          word = {word[31:0], column.data};
          word_columns++;
          if (word_columns == 2) begin
            words.push_back(error ? word ^ 64'h1 : word);  // a bad symbol fails the CRC
            word_times.push_back(time_ns);
            words_received++;
            parse_state = OUTSIDE;
            ->word_event;
          end
        end else begin
          framing_errors++;
          parse_state = OUTSIDE;
        end
      end
    endcase
  endfunction

  // Errors up to a planned disturbance of the sender are excused by taking them as the base.
  int excused = 0;

  function automatic int errors();
    return code_errors + disparity_errors + realigns + deskew_errors + framing_errors + idle_gap_errors - excused;
  endfunction

  function automatic void excuse();
    excused = code_errors + disparity_errors + realigns + deskew_errors + framing_errors + idle_gap_errors;
  endfunction

  function automatic string summary();
    return $sformatf("%s: %0d columns, %0d frames, %0d words, %0d code, %0d disparity, %0d realign, %0d deskew, %0d framing, %0d idle-gap errors, skew %0d symbols, longest run without idle %0d",
                     NAME, columns, frames_received, words_received, code_errors, disparity_errors, realigns,
                     deskew_errors, framing_errors, idle_gap_errors, max_skew_symbols, max_since_idle);
  endfunction
endmodule
