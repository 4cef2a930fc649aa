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

  // Per-lane faults, each used once
  logic disparity [4] = '{0, 0, 0, 0};
  bit flip_disparity [4] = '{0, 0, 0, 0};
  bit bad_code [4] = '{0, 0, 0, 0};
  int slip [4] = '{0, 0, 0, 0};       // +1 drops a bit, -1 repeats one
  int skew [4] = '{0, 0, 0, 0};       // bits of lead-in per lane, set before start
  bit lane_bits [4][$];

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
      return k_column(K28_0);
    end
    since_idle = 0;
    return k_column(K28_5);
  endfunction

  function automatic void load_column();
    column_t column = next_column();
    columns_sent++;
    for (int j = 0; j < 4; j++) begin
      logic [10:0] coded;
      logic [9:0] symbol;
      logic [7:0] value = column.data[31 - 8 * j -: 8];
      if (flip_disparity[j]) begin
        disparity[j] = ~disparity[j];
        flip_disparity[j] = 0;
      end
      coded = encode(value, column.control[3 - j], disparity[j]);
      disparity[j] = coded[10];
      symbol = coded[9:0];
      if (bad_code[j]) begin
        symbol = 10'b1111110000;
        bad_code[j] = 0;
      end
      for (int b = 9; b >= 0; b--) lane_bits[j].push_back(symbol[b]);
    end
  endfunction

  function automatic void apply_slips();
    for (int j = 0; j < 4; j++) begin
      if (slip[j] > 0) void'(lane_bits[j].pop_front());
      if (slip[j] < 0) lane_bits[j].push_front(lane_bits[j][0]);
      slip[j] = 0;
    end
  endfunction

  initial begin
    real next_edge;
    lane = '0;
    fclk = 0;
    wait (started);
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < skew[j]; b++) lane_bits[j].push_back(1'b0);
    next_edge = $realtime;
    forever begin
      real bit_ns = BIT_NS / (1.0 + offset_ppm * 1.0e-6);
      if (!clock_stopped) begin
        apply_slips();
        for (int j = 0; j < 4; j++) if (lane_bits[j].size() == 0) load_column();
        for (int j = 0; j < 4; j++) lane[j] = lane_bits[j].pop_front();
      end
      #(next_edge + CLOCK_DELAY_NS - $realtime);
      if (!clock_stopped) fclk = ~fclk;
      next_edge += bit_ns;
      #(next_edge - $realtime);
    end
  end

  // Control words keep their own order and go between frames.
  function automatic void send_word(logic [63:0] word);
    words.push_back(word);
  endfunction

  function automatic void send_frame(tb_frame frame);
    frames.push_back(frame);
  endfunction
endmodule
