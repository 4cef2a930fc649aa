// Next state of one E1 or DS1 monitor for one visit of the framer engine, steered by its decoded facts.
module framer_monitor
  import framer_pkg::*;
(
  input  monitor_t    state,
  input  facts_t      facts,
  input  logic        found,                // the shared DS1 search aligned this monitor
  input  logic [4:0]  found_frame,
  input  logic        initialize,           // first visit after reset
  input  logic        restart,
  input  logic        bit_valid,
  input  logic        line_bit,
  input  logic        ds1,
  input  logic        multiframe_mode,      // CRC-4 for E1, ESF for DS1
  input  logic        egress,
  input  logic        ingress_los,
  input  logic        second_close,
  input  logic        emit_free,

  output monitor_t    next,
  output logic [4:0]  status,
  output logic        emit_valid,
  output logic [2:0]  emit_offset,
  output logic [3:0]  emit_amount
);

  // Counts not yet sent survive a restart.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic monitor_t cleared(input monitor_t s);
    monitor_t c;
    c = '0;
    c.shift = 16'hFFFF;
    c.first_pass = 1'b1;
    c.clean = E1_PHASES;
    c.armed = s.armed;
    c.framing_errors = s.framing_errors;
    c.block_errors_due = s.block_errors_due;
    c.far_end_errors = s.far_end_errors;
    c.second_due = s.second_due;
    c.alarm_seen = s.alarm_seen;
    return c;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Back to the search with the DS1 table and its phase kept, as when an ESF candidate fails.
  function automatic monitor_t to_search(input monitor_t s);
    s.align = HUNT;
    s.position = '0;
    s.hits = '0;
    s.multiframe = MF_HUNT;
    s.mfas = '0;
    s.crc = '0;
    s.crc_last = '0;
    s.crc_bad = 1'b0;
    s.block_started = 1'b0;
    s.block_valid = 1'b0;
    s.blocks = '0;
    s.block_errors = '0;
    s.rai = 1'b0;
    s.rai_run = '0;
    s.rai_absent = '0;
    s.crc_matched = 1'b0;
    return s;
  endfunction

  // A loss of frame starts a new search. The E1 search keeps its last seven bits, so it resumes with
  // the bit after the loss.
  function automatic monitor_t to_hunt(input monitor_t s);
    s = to_search(s);
    s.phase = '0;
    s.first_pass = 1'b1;
    s.erase = 1'b0;
    s.clean = E1_PHASES;
    s.completed = '0;
    s.completed_sum = '0;
    s.double_frames = '0;
    return s;
  endfunction

  // The CRC so far, kept at the end of the block for the check in the next one
  function automatic monitor_t next_block(input monitor_t s, input logic started, input logic [5:0] crc,
                                          input logic block_end);
    s.crc = crc;
    if (block_end) begin
      s.crc_last = crc;
      s.crc = '0;
      s.block_valid = started;
      s.block_started = 1'b1;
    end
    return s;
  endfunction

  function automatic logic [3:0] saturated(input logic [3:0] count, input logic add);
    return count + 4'(add && count != 4'hF);
  endfunction

  monitor_t s;
  logic framing_error, block_error, far_end_error;
  logic alarm;

  always_comb begin
    logic fas_frame, nfas_frame, taken;
    logic [8:0] target, offset;

    s = state;
    framing_error = 1'b0;
    block_error = 1'b0;
    far_end_error = 1'b0;
    fas_frame = !state.frame[0];
    nfas_frame = state.frame[0];
    taken = 1'b0;
    target = state.phase[8:0];
    offset = '0;

    if (initialize) begin
      s = cleared('0);
    end else if (restart || ingress_los) begin
      s = cleared(state);
      if (restart && egress) s.armed = 1'b0;
    end else if (bit_valid) begin

      // LOS BY ZEROS
      if (state.zero_los) begin
        if (facts.window_idle) begin
          if (line_bit) begin
            s.zero_run = 8'd1;
            s.ones = 6'd1;
          end
        end else if (!facts.run_full) begin
          s.zero_run = facts.zero_run;
          s.ones = facts.ones;
        end else if (facts.ones_enough) begin
          s = cleared(state);
        end else begin
          s.zero_run = '0;
        end
      end else if (line_bit) begin
        s.zero_run = '0;
      end else if (facts.run_full) begin
        s = cleared(state);
        s.zero_los = 1'b1;
      end else begin
        s.zero_run = facts.zero_run;
      end
    end

    // AIS WINDOWS
    if (facts.active) begin
      if (facts.ais_window_end) begin
        if (facts.ais_zeros != 2'd3 && state.ais_low) s.ais = 1'b1;
        if (facts.ais_zeros == 2'd3 && !state.ais_low) s.ais = 1'b0;
        s.ais_low = facts.ais_zeros != 2'd3;
        s.ais_bits = '0;
        s.ais_zeros = '0;
      end else begin
        s.ais_bits = facts.ais_bits;
        s.ais_zeros = facts.ais_zeros;
      end
    end

    // E1 FRAME ALIGNMENT
    // Every phase of the double frame is followed in the search table. Alignment waits until one
    // phase alone is clean, because within two FAS checks a phase that matches by chance cannot be
    // told from the true one, which never fails on a clean line. A payload can imitate the FAS for
    // good, so after 31 double frames any completed clean phase is taken.
    if (facts.active && !ds1) begin
      s.shift = facts.window;
      if (state.align != ALIGNED) begin
        s.phase = facts.phase;
        if (facts.phase_wrap) s.first_pass = 1'b0;
        s.clean = facts.clean;
        s.completed = facts.completed;
        s.completed_sum = facts.completed_sum;
        s.double_frames = facts.double_frames;

        // alignment
        // The one clean phase left is taken once it has passed FAS, NFAS and FAS, and the sum of
        // the completed phases is then its phase. Errors on the line can leave no clean phase. The
        // search then takes the first phase that passes FAS, NFAS and FAS, as G.706 does.
        if (s.clean == 10'd1 && s.completed == 10'd1) begin
          taken = 1'b1;
          target = s.completed_sum;
        end else if (s.clean == '0 && facts.qualified) begin
          taken = 1'b1;
        end else if (state.double_frames == E1_SEARCH_LIMIT && facts.confirmed) begin
          taken = 1'b1;
        end
        offset = state.phase[8:0] - target + 9'd8;  // next bit in the taken double frame
        if (taken) begin
          s.align = ALIGNED;
          s.position = {2'b00, offset[7:0]};
          s.frame = {4'b0000, offset[8]};
          s.hits = '0;
          s.mfas = 6'h3F;
        end
      end else begin
        s.position = facts.position;
        s.frame = facts.frame;

        // FAS words
        if (facts.fas_bit) begin
          s.hits = facts.fas_ok ? 5'd0 : facts.hits;
          framing_error = !facts.fas_ok;
        end

        // RAI in bit 3 of NFAS
        if (facts.third_bit && nfas_frame) begin
          s.rai_run = facts.rai_same || facts.rai_fourth ? 8'd0 : facts.rai_run;
          if (!facts.rai_same && facts.rai_fourth) s.rai = line_bit;
        end

        // multiframe alignment word and E-bits in bit 1 of NFAS
        if (multiframe_mode && facts.first_bit && nfas_frame) begin
          s.mfas = {state.mfas[4:0], line_bit};
          case (state.multiframe)
            MF_HUNT:
              if (facts.mfas_ok) begin
                s.multiframe = MF_CANDIDATE;
                s.frame = 5'd11;
                s.block_started = 1'b0;
                s.block_valid = 1'b0;
              end
            MF_CANDIDATE:
              if (facts.frame11) begin
                s.multiframe = facts.mfas_ok ? MF_ALIGNED : MF_HUNT;
                s.blocks = '0;
                s.block_errors = '0;
              end
            default:
              far_end_error = facts.e_frame && !line_bit;
          endcase
        end

        // CRC-4 bits in bit 1 of FAS, checked against the previous submultiframe
        if (multiframe_mode) begin
          if (facts.first_bit && fas_frame) begin
            s.crc_bad = facts.crc_bad;
            if (facts.c_last && state.block_valid && state.multiframe == MF_ALIGNED) begin
              block_error = facts.crc_bad;
              s.blocks = facts.blocks_wrap ? 10'd0 : facts.blocks;
              s.block_errors = facts.blocks_wrap ? 10'd0 : facts.block_errors;
            end
          end
          s = next_block(s, state.block_started, facts.crc, facts.block_end);
        end

        // loss after three bad FAS words, or false alignment shown by 915 errored blocks
        if (facts.fas_loss || (block_error && facts.loss_errors)) s = to_hunt(s);
      end
    end

    // DS1 FRAME ALIGNMENT
    // An ESF candidate needs two CRC-6 checks in a row, because a steady imitation of the FPS pattern
    // passes one in 64. The table keeps searching meanwhile. A candidate that fails a CRC-6 check has
    // its entry cleared at its next visit, so a steady imitation cannot win again at once.
    if (facts.active && ds1) begin
      if (state.align != ALIGNED) begin
        s.phase = facts.phase;
        if (facts.phase_wrap) s.first_pass = 1'b0;
        if (facts.erase_here) s.erase = 1'b0;
      end

      if (state.align == HUNT) begin
        if (found) begin
          s.align = multiframe_mode ? CONFIRM : ALIGNED;
          s.candidate = state.phase;
          s.position = 10'd1;
          s.frame = found_frame;
          s.shift = '0;
        end
      end else begin
        s.position = facts.position;
        s.frame = facts.frame;

        // FPS or Ft bits
        if (facts.f_check && state.align == CONFIRM && facts.frame_error) begin
          s = to_search(s);
        end else if (facts.f_check) begin
          s.hits = {1'b0, facts.history};
          framing_error = facts.frame_error;
        end

        // CRC-6 bits against the previous multiframe
        if (multiframe_mode && s.align != HUNT) begin
          if (facts.c_bit) begin
            s.crc_bad = facts.crc_bad;
            if (facts.c_last && state.block_valid && state.align == CONFIRM) begin
              if (facts.crc_bad) begin
                s = to_search(s);
                s.rejected = state.candidate;
                s.erase = 1'b1;
              end else if (state.crc_matched) begin
                s.align = ALIGNED;
              end else begin
                s.crc_matched = 1'b1;
              end
            end else if (facts.c_last && state.block_valid) begin
              block_error = facts.crc_bad;
            end
          end
          if (s.align != HUNT) s = next_block(s, state.block_started, facts.crc, facts.block_end);
        end

        // yellow: the ESF data link, or bit 2 of every SF time slot
        if (facts.yellow_step && state.align == ALIGNED) begin
          if (multiframe_mode) s.shift = facts.window;
          s.rai_run = facts.yellow_ok ? facts.rai_run : 8'd0;
          if (!state.rai) begin
            s.rai = facts.present;
            s.rai_absent = facts.present || !multiframe_mode ? 12'd0 : facts.filled;
          end else if (facts.present) begin
            s.rai_absent = '0;
          end else if (facts.absent_end) begin
            s.rai = 1'b0;
            s.rai_absent = multiframe_mode ? 12'd16 : 12'd0;
          end else begin
            s.rai_absent = facts.absent;
          end
        end

        // two of the last four FPS or Ft bits in error
        if (facts.f_loss && state.align == ALIGNED) s = to_hunt(s);
      end
    end

    if (s.align == ALIGNED) s.armed = 1'b1;

    // STATUS
    status[STATUS_LOS] = ingress_los || s.zero_los;
    status[STATUS_LOF] = s.align != ALIGNED;
    status[STATUS_AIS] = s.ais;
    status[STATUS_RAI] = s.rai;
    status[STATUS_MULTIFRAME] = s.align == ALIGNED && (ds1 || (multiframe_mode && s.multiframe == MF_ALIGNED));
    alarm = |status[3:0];

    // COUNTER INCREMENTS
    emit_valid = 1'b0;
    emit_offset = COUNT_FRAMING;
    emit_amount = '0;
    if (emit_free) begin
      if (s.second_due) begin
        emit_valid = 1'b1;
        emit_offset = egress ? COUNT_EGRESS_SECOND : COUNT_LINE_SECOND;
        emit_amount = 4'd1;
        s.second_due = 1'b0;
      end else if (s.framing_errors != 0) begin
        emit_valid = 1'b1;
        emit_offset = COUNT_FRAMING;
        emit_amount = s.framing_errors;
        s.framing_errors = '0;
      end else if (s.block_errors_due != 0) begin
        emit_valid = 1'b1;
        emit_offset = COUNT_BLOCK;
        emit_amount = s.block_errors_due;
        s.block_errors_due = '0;
      end else if (s.far_end_errors != 0) begin
        emit_valid = 1'b1;
        emit_offset = COUNT_FAR_END;
        emit_amount = s.far_end_errors;
        s.far_end_errors = '0;
      end
    end
    if (!egress) begin
      s.framing_errors = saturated(s.framing_errors, framing_error);
      s.block_errors_due = saturated(s.block_errors_due, block_error);
      s.far_end_errors = saturated(s.far_end_errors, far_end_error);
    end

    // ALARM SECONDS
    // An alarm shown across the tick counts in both seconds. Ingress LOS clears the state, so the
    // shown alarm follows from the state alone.
    if (second_close) begin
      s.second_due = s.second_due || s.alarm_seen;
      s.alarm_seen = alarm || state.zero_los || state.align != ALIGNED || state.ais || state.rai;
    end else begin
      s.alarm_seen = s.alarm_seen || alarm;
    end
    if (initialize) begin
      s.second_due = 1'b0;
      s.alarm_seen = 1'b0;
    end

    next = s;
  end

endmodule
