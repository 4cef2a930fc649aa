// Framed E1 and DS1 line sources with planted faults, and a sink framer model.
package framed_line_pkg;

  typedef enum logic [1:0] {PLANT_FRAMING, PLANT_CRC, PLANT_EBIT} plant_t;

  localparam logic [6:0]  FAS = 7'b0011011;
  localparam logic [5:0]  MFAS = 6'b001011;
  localparam logic [5:0]  FPS = 6'b001011;
  localparam logic [11:0] SF_PATTERN = 12'b100011011100;
  localparam logic [15:0] YELLOW = 16'hFF00;
  localparam logic [7:0]  FLAG = 8'h7E;

  function automatic logic [3:0] crc4_step(logic [3:0] crc, logic data);
    logic feedback = data ^ crc[3];
    return {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
  endfunction

  function automatic logic [5:0] crc6_step(logic [5:0] crc, logic data);
    logic feedback = data ^ crc[5];
    return {crc[4:0], 1'b0} ^ (feedback ? 6'b000011 : 6'b000000);
  endfunction

  function automatic void next_position(inout int position, inout int frame, input int bits, input int frames);
    position++;
    if (position == bits) begin
      position = 0;
      frame = (frame + 1) % frames;
    end
  endfunction

  // Time slot 0 of an E1 frame at positions 0 to 7. SPARE holds A and Sa4 to Sa8, and CRC4 the C bits
  // of the submultiframe before.
  function automatic logic e1_slot0_bit(int frame, int position, bit multiframe, logic [3:0] crc4, logic [5:0] spare);
    if (position == 0) begin
      if (frame % 2 == 0) return multiframe ? crc4[3 - (frame % 8) / 2] : 1'b1;
      if (frame < 12) return multiframe ? MFAS[5 - frame / 2] : 1'b1;
      return 1'b1;
    end
    if (frame % 2 == 0) return FAS[7 - position];
    if (position == 1) return 1'b1;
    return spare[7 - position];
  endfunction

  // Any rotation of a cyclic pattern of LENGTH bits holds WIDTH consecutive bits?
  function automatic bit in_cycle(logic [15:0] window, int width, logic [15:0] pattern, int length);
    bit found = 0;
    for (int start = 0; start < length; start++) begin
      bit same = 1;
      for (int i = 0; i < width; i++)
        if (window[width - 1 - i] != pattern[length - 1 - (start + i) % length]) same = 0;
      if (same) found = 1;
    end
    return found;
  endfunction

  function automatic int frame_bits(bit ds1);
    return ds1 ? 193 : 256;
  endfunction

  function automatic int multiframe_frames(bit ds1, bit multiframe);
    return ds1 ? (multiframe ? 24 : 12) : 16;
  endfunction

endpackage

// A framed line at its own rate, timed by line_clock.
module framed_source
  import framed_line_pkg::*;
#(
  parameter real CLOCK_MHZ = 75.0,
  parameter real OFFSET_PPM = 0.0,
  parameter int  SEED = 1
) (
  input  logic        clk,
  input  logic        ds1,
  input  logic        multiframe,     // CRC-4 multiframe or ESF
  input  logic        ones_payload,   // payload of all ones, which cannot imitate a framing word
  input  logic        send_ais,
  input  logic        send_zeros,
  input  logic        send_rai,       // RAI or yellow
  input  logic        stop_clock,
  input  logic        plant_valid,
  input  plant_t      plant_kind,
  input  logic [15:0] plant_count,

  output logic        rclk,
  output logic        rdata,
  output logic        bit_valid,
  output logic        bit_value,
  output longint      index,          // of the bit on rdata, from 0
  output int          frame,          // of the bit on rdata in its multiframe
  output int          position,       // of the bit on rdata in its frame
  output int          planted_framing,
  output int          planted_crc,
  output int          planted_ebits,
  output longint      planted_at      // index of the last bit planted
);

  // LINE CLOCK
  logic advance;

  line_clock #(.CLOCK_MHZ(CLOCK_MHZ), .OFFSET_PPM(OFFSET_PPM)) line (
    .clk, .ds1, .run(!stop_clock), .rdata, .rclk, .advance, .bit_valid, .bit_value, .index);

  // FRAME STATE
  logic [14:0] prbs = 15'h7FFF ^ 15'(SEED * 977);
  logic [6:0]  spare = 7'h5A;
  logic [3:0]  crc4_sum = '0, crc4_sent = '0;
  logic [5:0]  crc6_sum = '0, crc6_sent = '0;
  logic [15:0] link_word = '0;
  int          link_bit = 0;
  int          framing_left = 0, crc_left = 0, ebits_left = 0;
  logic        last_ds1 = 0, last_multiframe = 0;

  initial begin
    rdata = 1;
    frame = 0;
    position = -1;
    planted_framing = 0;
    planted_crc = 0;
    planted_ebits = 0;
    planted_at = -1;
  end

  always @(posedge clk) begin
    if (plant_valid)
      case (plant_kind)
        PLANT_FRAMING: framing_left += plant_count;
        PLANT_CRC: crc_left += plant_count;
        default: ebits_left += plant_count;
      endcase
  end

  // One framed bit. The CRC sums take the bit as meant, so a planted CRC fault is the one flipped
  // payload bit of its block, and a planted framing fault leaves the block's CRC intact.
  function automatic logic framed_bit();
    logic meant, sent, payload;
    bit   crc_fault = 0;

    next_position(position, frame, frame_bits(ds1), multiframe_frames(ds1, multiframe));

    // The PRBS runs over the checked payload bits alone, so a sink can follow it. SF slot bit 2 is
    // left out because yellow overwrites it.
    if (ds1 && !multiframe && position % 8 == 2) begin
      spare = {spare[5:0], spare[6] ^ spare[5]};
      payload = ones_payload ? 1'b1 : spare[0];
    end else if (ds1 ? position > 0 : position > 7) begin
      prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
      payload = ones_payload ? 1'b1 : prbs[0];
    end else payload = 1'b1;
    meant = payload;
    sent = payload;

    if (!ds1) begin
      if (position == 0 && frame % 8 == 0) begin
        crc4_sent = crc4_sum;
        crc4_sum = '0;
      end
      if (position < 8) begin
        meant = e1_slot0_bit(frame, position, multiframe, crc4_sent, {send_rai, 5'b11111});
        sent = meant;
      end
      if (position == 0 && multiframe && (frame == 13 || frame == 15) && ebits_left > 0) begin
        sent = 1'b0;
        ebits_left--;
        planted_ebits++;
        planted_at = index + 1;
      end else if (position == 3 && frame % 2 == 0 && framing_left > 0) begin
        sent = !meant;
        framing_left--;
        planted_framing++;
        planted_at = index + 1;
      end else if (multiframe && frame % 8 == 3 && position == 100 && crc_left > 0) begin
        sent = !meant;
        crc_fault = 1;
        crc_left--;
        planted_crc++;
          planted_at = index + 1;
      end
      crc4_sum = crc4_step(crc4_sum, (position == 0 && frame % 2 == 0) ? 1'b0 : crc_fault ? meant : sent);
    end else begin
      if (position == 0 && frame == 0) begin
        crc6_sent = crc6_sum;
        crc6_sum = '0;
      end
      if (position == 0) begin
        if (multiframe) begin
          if (frame % 2 == 0) begin
            if (send_rai) meant = YELLOW[15 - link_bit % 16];
            else meant = FLAG[7 - link_bit % 8];
            link_bit++;
          end else if (frame % 4 == 1) meant = crc6_sent[5 - frame / 4];
          else meant = FPS[5 - frame / 4];
          sent = meant;
          if (frame % 4 == 3 && framing_left > 0) begin
            sent = !meant;
            framing_left--;
            planted_framing++;
          planted_at = index + 1;
          end
        end else begin
          meant = SF_PATTERN[11 - frame];
          sent = meant;
          if (frame % 2 == 0 && framing_left > 0) begin
            sent = !meant;
            framing_left--;
            planted_framing++;
          planted_at = index + 1;
          end
        end
      end else begin
        if (!multiframe && send_rai && position % 8 == 2) meant = 1'b0;
        sent = meant;
        if (multiframe && frame == 10 && position == 100 && crc_left > 0) begin
          sent = !meant;
          crc_left--;
          planted_crc++;
          planted_at = index + 1;
        end
      end
      crc6_sum = crc6_step(crc6_sum, position == 0 ? 1'b1 : meant);
    end

    if (send_ais) sent = 1'b1;
    if (send_zeros) sent = 1'b0;
    return sent;
  endfunction

  // A new mode or framing starts the line again from frame 0.
  always @(posedge clk) begin
    if (ds1 != last_ds1 || multiframe != last_multiframe) begin
      last_ds1 <= ds1;
      last_multiframe <= multiframe;
      position = -1;
      frame = 0;
      link_bit = 0;
      crc4_sum = '0;
      crc6_sum = '0;
    end
    if (advance) rdata <= framed_bit();
  end

endmodule


// Sink framer written from the specification's criteria. It takes a bit at each rising edge of tclk
// seen on clk, shows the status as the framer bank does and counts errors. A payload bit that
// breaks the sources' PRBS counts as a payload error, and an alignment found at another phase than
// the one lost counts as a move, so slips show as both.
module framer_sink
  import framed_line_pkg::*;
(
  input  logic       clk,
  input  logic       ds1,
  input  logic       multiframe,
  input  logic       ones_payload,
  input  logic       tclk,
  input  logic       tdata,

  output logic [4:0] status,          // [0] LOS, [1] loss of frame, [2] AIS, [3] RAI or yellow, [4] multiframe
  output longint     bits,
  output int         framing_errors,
  output int         crc_errors,
  output int         ebit_errors,
  output int         payload_errors,
  output int         moves
);

  localparam int HISTORY = 16384;

  logic   history [HISTORY];
  logic   tclk_last = 0, last_ds1 = 0, last_multiframe = 0;

  // DETECTOR STATE
  int     zeros_run, los_window, los_ones;
  bit     los_zeros;
  int     ais_count, ais_zeros;
  bit     ais_previous_low, ais;
  bit     aligned, mf_aligned, fas_bad;
  int     position, frame, frames, length;
  int     fas_bad_run;
  bit     framing_checks [$];
  logic [5:0] mf_register;
  longint mf_candidate, aligned_at, lost_phase;
  int     window_checks, window_errors;
  int     rai_run;
  bit     rai;
  logic [15:0] link_window;
  int     link_count, yellow_run, yellow_absent;
  int     slot_zero_run, slot_clear_run;
  logic [14:0] payload_register;
  int     payload_seen;

  function automatic logic past(longint back);
    return history[(bits - 1 - back) % HISTORY];
  endfunction

  task automatic lose_frame();
    if (aligned) lost_phase = (bits - 1 - position - longint'(frame) * length) % (longint'(length) * frames);
    aligned = 0;
    mf_aligned = 0;
    rai = 0;
    rai_run = 0;
    fas_bad = 0;
    fas_bad_run = 0;
    framing_checks = {};
    window_checks = 0;
    window_errors = 0;
    link_count = 0;
    yellow_run = 0;
    yellow_absent = 0;
    slot_zero_run = 0;
    slot_clear_run = 0;
    payload_seen = 0;
  endtask

  task automatic restart();
    zeros_run = 0;
    los_zeros = 0;
    los_window = 0;
    ais_count = 0;
    ais_zeros = 0;
    ais_previous_low = 0;
    ais = 0;
    lose_frame();
    lost_phase = -1;
  endtask

  task automatic align(int at_frame, int at_position);
    longint phase;
    aligned = 1;
    aligned_at = bits - 1;
    frame = at_frame;
    position = at_position;
    mf_register = '1;
    mf_candidate = -1;
    mf_aligned = ds1;
    phase = (bits - 1 - position - longint'(frame) * length) % (longint'(length) * frames);
    if (lost_phase >= 0 && (ds1 ? phase : phase % length) != (ds1 ? lost_phase : lost_phase % length)) moves++;
  endtask

  // E1 search: a FAS ends here, NFAS bit 2 one frame before and a FAS one frame before that.
  function automatic bit e1_found();
    bit found = bits >= 520;
    for (int i = 0; i < 7 && found; i++)
      if (past(i) != FAS[i] || past(512 + i) != FAS[i]) found = 0;
    if (found && past(262) != 1'b1) found = 0;
    return found;
  endfunction

  // DS1 search: the last 24 FPS (ESF) or F (SF) bits of this phase follow the cyclic pattern, so a
  // random payload does not give the sink a false alignment. Returns the pattern index of this bit,
  // or -1.
  function automatic int ds1_found();
    int   spacing = multiframe ? 772 : 193;
    int   needed = 24;
    int   cycle = multiframe ? 6 : 12;
    logic [11:0] pattern = multiframe ? {6'b0, FPS} : SF_PATTERN;
    int   result = -1;
    if (bits < longint'(spacing) * needed) return -1;
    for (int start = 0; start < cycle; start++) begin
      bit same = 1;
      for (int i = 0; i < needed && same; i++)
        if (past(longint'(spacing) * (needed - 1 - i)) != pattern[cycle - 1 - (start + i) % cycle]) same = 0;
      if (same) result = (start + needed - 1) % cycle;
    end
    return result;
  endfunction

  function automatic logic [5:0] block_crc(longint start, int size, bit e1);
    logic [5:0] sum = '0;
    for (int i = 0; i < size; i++) begin
      logic b = history[(start + i) % HISTORY];
      if (e1) sum[3:0] = crc4_step(sum[3:0], (i % 512 == 0) ? 1'b0 : b);
      else sum = crc6_step(sum, (i % 193 == 0) ? 1'b1 : b);
    end
    return sum;
  endfunction

  task automatic payload_bit(logic b);
    logic expected = payload_register[14] ^ payload_register[13];
    if (ones_payload) return;
    if (payload_seen >= 15 && b != expected) payload_errors++;
    payload_register = {payload_register[13:0], b};
    payload_seen++;
  endtask

  initial begin
    status = 5'b00010;
    bits = 0;
    framing_errors = 0;
    crc_errors = 0;
    ebit_errors = 0;
    payload_errors = 0;
    moves = 0;
    length = 256;
    frames = 16;
    position = 0;
    frame = 0;
    aligned = 0;
    restart();
  end

  always @(posedge clk) begin
    tclk_last <= tclk;
    if (ds1 != last_ds1 || multiframe != last_multiframe) begin
      last_ds1 <= ds1;
      last_multiframe <= multiframe;
      restart();
    end
    if (tclk && !tclk_last) take(tdata);
  end

  task automatic take(logic b);
    int window = ds1 ? 175 : 255;
    history[bits % HISTORY] = b;
    bits++;
    length = frame_bits(ds1);
    frames = multiframe_frames(ds1, multiframe);

    // LOS by zeros, whose clearing bit starts nothing
    if (los_zeros) begin
      if (los_window == 0 && b) begin
        los_window = 1;
        los_ones = 1;
      end else if (los_window > 0) begin
        los_window++;
        los_ones += b;
        if (los_window == window) begin
          los_window = 0;
          if (los_ones >= (ds1 ? 22 : 32)) restart();
        end
      end
    end else begin
      zeros_run = b ? 0 : zeros_run + 1;
      if (zeros_run == window) begin
        los_zeros = 1;
        los_window = 0;
        ais = 0;
        lose_frame();
      end else detectors(b);
    end

    status[0] = los_zeros;
    status[1] = !aligned;
    status[2] = ais;
    status[3] = rai;
    status[4] = aligned && mf_aligned;
  endtask

  task automatic detectors(logic b);
    ais_count++;
    ais_zeros += !b;
    if (ais_count == (ds1 ? 3088 : 512)) begin
      if (ais_zeros < 3 && ais_previous_low) ais = 1;
      if (ais_zeros >= 3 && !ais_previous_low) ais = 0;
      ais_previous_low = ais_zeros < 3;
      ais_count = 0;
      ais_zeros = 0;
    end

    if (aligned) begin
      position++;
      if (position == length) begin
        position = 0;
        frame = (frame + 1) % frames;
      end
      if (ds1) ds1_bit(b);
      else e1_bit(b);
    end else if (!ds1) begin
      if (e1_found()) align(0, 7);
    end else begin
      int index = ds1_found();
      if (index >= 0) align(multiframe ? 4 * index + 3 : index, 0);
    end
  endtask

  task automatic e1_bit(logic b);
    if (frame % 2 == 0 && position >= 1 && position <= 7) begin
      if (b != FAS[7 - position]) fas_bad = 1;
      if (position == 7) begin
        framing_errors += fas_bad;
        fas_bad_run = fas_bad ? fas_bad_run + 1 : 0;
        fas_bad = 0;
        if (fas_bad_run == 3) begin
          lose_frame();
          return;
        end
      end
    end

    // CRC-4 at C4, over the previous submultiframe when it began after the candidate frame 11
    if (mf_aligned && position == 0 && frame % 8 == 6) begin
      longint start = bits - 1 - 6 * 256;
      if (start - 2048 > mf_candidate) begin
        logic [3:0] received = {past(6 * 256), past(4 * 256), past(2 * 256), b};
        bit bad = received != block_crc(start - 2048, 2048, 1)[3:0];
        crc_errors += bad;
        window_checks++;
        window_errors += bad;
        if (window_errors == 915) begin
          lose_frame();
          return;
        end
        if (window_checks == 1000) begin
          window_checks = 0;
          window_errors = 0;
        end
      end
    end

    if (position == 0 && frame % 2 == 1) begin
      if (mf_aligned && (frame == 13 || frame == 15) && !b) ebit_errors++;
      if (multiframe && !mf_aligned) begin
        mf_register = {mf_register[4:0], b};
        if (mf_register == MFAS) begin
          if (mf_candidate >= 0 && bits - 1 - mf_candidate == 16 * 256) begin
            mf_aligned = 1;
            frame = 11;
          end else mf_candidate = bits - 1;
        end
      end
    end

    if (position == 2 && frame % 2 == 1) begin
      rai_run = (b == rai) ? 0 : rai_run + 1;
      if (rai_run == 4) begin
        rai = b;
        rai_run = 0;
      end
    end

    if (position > 7) payload_bit(b);
  endtask

  task automatic ds1_bit(logic b);
    if (position > 0) begin
      if (!multiframe && position % 8 == 2) begin
        slot_zero_run = b ? 0 : slot_zero_run + 1;
        if (slot_zero_run >= 255) begin
          rai = 1;
          slot_clear_run = 0;
        end else if (rai) begin
          slot_clear_run++;
          if (slot_clear_run == 255) rai = 0;
        end
      end else payload_bit(b);
      return;
    end

    if (multiframe ? frame % 4 == 3 : frame % 2 == 0) begin
      bit bad = b != (multiframe ? FPS[5 - frame / 4] : SF_PATTERN[11 - frame]);
      int recent = 0;
      framing_errors += bad;
      framing_checks.push_back(bad);
      if (framing_checks.size() > 4) void'(framing_checks.pop_front());
      foreach (framing_checks[i]) recent += framing_checks[i];
      if (recent >= 2) begin
        lose_frame();
        return;
      end
    end

    // CRC-6 at C6, over the previous multiframe when it began after alignment
    if (multiframe && frame == 21) begin
      longint start = bits - 1 - 21 * 193;
      if (start - 4632 > aligned_at) begin
        logic [5:0] received = {past(20 * 193), past(16 * 193), past(12 * 193), past(8 * 193), past(4 * 193), b};
        crc_errors += received != block_crc(start - 4632, 4632, 0);
      end
    end

    if (multiframe && frame % 2 == 0) begin
      link_window = {link_window[14:0], b};
      link_count++;
      if (link_count >= 16 && in_cycle(link_window, 16, YELLOW, 16)) yellow_run++;
      else yellow_run = 0;
      if (yellow_run >= 241) begin
        rai = 1;
        yellow_absent = 0;
      end else if (rai) begin
        yellow_absent++;
        if (yellow_absent == 4000) rai = 0;
      end
    end
  endtask

endmodule
