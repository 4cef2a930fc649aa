// Modem-side link transmitter: columns to four 8b/10b lanes and a forwarded clock.
module tb_link_tx #(
  parameter real OFFSET_PPM = 0.0,
  parameter real CLOCK_DELAY_NS = 2.0   // forwarded clock edge after each data transition
) (
  output logic [3:0] lane,
  output logic fclk
);
  import tb_pkg::*;

  localparam real BIT_NS = 4.0;

  real offset_ppm = OFFSET_PPM;
  bit clock_stopped = 0;              // clock and data both stop, the stream resumes after
  bit started = 0;

  tb_frame frames [$];                // sent in order, each once its release time has passed
  logic [63:0] words [$];             // control words
  column_t raw [$];                   // columns sent ahead of everything else
  column_t pending [$];               // rest of the frame or word in progress
  int since_idle = 0;

  longint columns_sent = 0;
  longint frames_sent = 0;
  longint words_sent = 0;
  real last_start_ns = 0.0;
  logic [63:0] last_word = '0;        // the last control word to leave, at word_left
  event word_left;

  // Per-lane faults, each used once
  logic disparity [4] = '{0, 0, 0, 0};
  bit flip_disparity [4] = '{0, 0, 0, 0};
  bit bad_code [4] = '{0, 0, 0, 0};
  int slip [4] = '{0, 0, 0, 0};       // +1 drops a bit, -1 repeats one
  int skew [4] = '{0, 0, 0, 0};       // bits of delay per lane, up to 60
  int idle_flip [4] = '{-1, -1, -1, -1}; // bit of a quiet idle to invert, 9 for bit a, -1 for none
  int idles_before = 0;
  logic [9:0] symbol [4];
  logic [63:0] delay_line [4] = '{0, 0, 0, 0};

  function automatic column_t next_column();
    if (raw.size() != 0) return raw.pop_front();
    if (pending.size() != 0) return pending.pop_front();
    if (since_idle >= 200) begin
      since_idle = 0;
      return k_column(K28_5);
    end
    if (frames.size() != 0 && frames[0].release_ns <= $realtime) begin
      tb_frame frame = frames.pop_front();
      for (int i = 0; i < frame.bytes.size(); i += 4)
        pending.push_back(d_column(frame.field32(i)));
      pending.push_back(k_column(K29_7));
      frames_sent++;
      last_start_ns = $realtime;
      return k_column(K27_7);
    end
    if (words.size() != 0) begin
      logic [63:0] word = words.pop_front();
      pending.push_back(d_column(word[63:32]));
      pending.push_back(d_column(word[31:0]));
      since_idle += 3;
      words_sent++;
      last_word = word;
      ->word_left;
      return k_column(K28_0);
    end
    since_idle = 0;
    return k_column(K28_5);
  endfunction

  function automatic void load_column();
    column_t column = next_column();
    bit idle = column == k_column(K28_5);
    // A quiet idle follows eight idles, and nothing else is due for at least 2 us, so idles
    // also follow it.
    bit quiet = idle && idles_before >= 8 && raw.size() == 0 && pending.size() == 0 && words.size() == 0 &&
                (frames.size() == 0 || frames[0].release_ns > $realtime + 2000.0);
    idles_before = idle ? idles_before + 1 : 0;
    columns_sent++;
    for (int j = 0; j < 4; j++) begin
      logic [10:0] coded;
      logic [7:0] value = column.data[31 - 8 * j -: 8];
      if (flip_disparity[j]) begin
        disparity[j] = ~disparity[j];
        flip_disparity[j] = 0;
      end
      coded = encode(value, column.control[3 - j], disparity[j]);
      disparity[j] = coded[10];
      symbol[j] = coded[9:0];
      if (bad_code[j]) begin
        symbol[j] = 10'b1111110000;
        bad_code[j] = 0;
      end
      if (idle_flip[j] >= 0 && quiet) begin
        symbol[j][idle_flip[j]] = ~symbol[j][idle_flip[j]];
        idle_flip[j] = -1;
      end
    end
  endfunction

  // Each lane passes through a delay line, so skew and slips only move its tap. The clock is a
  // delayed copy of a toggle made with the data, which costs no second wait per bit.
  logic clock_early = 0;
  assign #(CLOCK_DELAY_NS) fclk = clock_early;

  initial begin
    real next_edge;
    int position;
    lane = '0;
    wait (started);
    position = 10;
    next_edge = $realtime;
    forever begin
      if (!clock_stopped) begin
        if (position == 10) begin
          load_column();
          position = 0;
        end
        for (int j = 0; j < 4; j++) begin
          skew[j] -= slip[j];
          slip[j] = 0;
          delay_line[j] = {delay_line[j][62:0], symbol[j][9 - position]};
          lane[j] = delay_line[j][skew[j]];
        end
        position++;
        clock_early = ~clock_early;
      end
      next_edge += BIT_NS / (1.0 + offset_ppm * 1.0e-6);
      #(next_edge - $realtime);
    end
  end

  // Control words keep their own order and go between frames.
  function automatic void send_word(logic [63:0] word);
    words.push_back(word);
  endfunction

  function automatic bit holds_sequence(logic [7:0] number);
    foreach (words[i]) if (words[i][63:56] == number) return 1;
    return 0;
  endfunction

  function automatic void send_frame(tb_frame frame);
    frames.push_back(frame);
  endfunction
endmodule
