// Smoothed timeline of far-end frames in local ticks, with the latency window around a profile switch.
module frame_tracker
  import recovery_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_valid,
  input  logic [31:0] frame_number,
  input  logic [31:0] frame_stamp,
  input  logic        switch_valid,
  input  logic [31:0] switch_frame,
  input  logic        link_down,
  input  logic        land_valid,
  input  logic [31:0] land_frame,

  output logic [31:0] tick,
  output logic        locked,
  output logic        lof,
  output logic        latch,          // latch strobe, cycle tL
  output logic [4:0]  latch_frame,
  output logic        land_request,
  output logic [31:0] latched,        // frame of the latest latch strobe, index - 1
  output logic        latched_recent, // that strobe was less than 18 cycles ago

  output logic        trk_valid,
  output logic [31:0] trk_frame,
  output logic [2:0]  trk_code,
  output logic [31:0] trk_residual,
  output logic [55:0] trk_instant,
  output logic [37:0] trk_period,
  output logic [31:0] trk_offset,

  output logic [15:0] early_count,
  output logic [15:0] stale_count,
  output logic [15:0] outlier_count,
  output logic [15:0] lof_count,
  output logic [15:0] land_ignored_count
);

  // STATE
  logic [55:0] instant;
  logic [37:0] period;
  logic [31:0] index;
  logic [31:0] first;
  logic [31:0] offset;
  logic [7:0]  age;
  logic [3:0]  missing;
  logic [4:0]  outliers;
  logic        window;
  logic        known;              // switch frame S is known
  logic [31:0] switch_at;          // S
  logic [31:0] switch_open;        // S - 10
  logic [31:0] switch_close;       // S + 32
  logic [31:0] switch_limit;       // S + 256
  logic [31:0] index_behind;       // index - 33
  logic [31:0] last_next;          // last + 1
  logic [3:0]  steady_run;         // steady run length in the window
  logic [2:0]  hunt_run;           // steady arrivals in hunt
  logic [31:0] spacing_low;        // stamp of the last frame + 9,375 - 64
  logic [31:0] spacing_high;       // and + 9,375 + 64
  logic [31:0] sum;
  logic [35:0] scaled_sum;         // 8 x offset + sum
  logic [31:0] offset_last;        // offset + last residual
  logic [31:0] last;
  logic [31:0] last_residual;
  logic [4:0]  since_latch;        // saturates at 31
  logic [31:0] history [0:31];

  assign trk_instant = instant;
  assign trk_period = period;
  assign trk_offset = offset;

  // INSTANTS
  logic due;
  assign due = locked && $signed(tick - instant[55:24]) >= 0;
  assign latch = due;
  assign latch_frame = index[4:0];

  always_ff @(posedge clk)
    if (due)
      history[index[4:0]] <= instant[55:24];

  // FRAME CLASSIFICATION
  logic        hunting;            // a frame in hunt
  logic        anchor;
  logic        used;
  logic        restart;            // the window's steady run starts again
  logic        early;
  logic        stale;
  logic        accepted;
  logic [31:0] residual;
  logic [31:0] arrival;            // stamp less the instant, offset + residual
  logic        in_window;
  logic        steady;
  logic        closing;
  logic        window_limit;
  logic        outlier;
  logic        correct;
  logic [31:0] step;
  logic [31:0] sum_wrapped;
  logic [2:0]  sum_wrap;           // -1, 0 or +1 times 2^32 lost by the 32-bit sum
  logic [35:0] sum_wide;
  logic [31:0] offset_closed;
  logic [35:0] scaled_sum_next;

  // Range tests are sign tests of one subtraction each, against registers
  // kept at the needed offsets, so that each decision is one carry chain
  // and a few LUT levels after the inputs.
  // Only the sign of the difference is wanted.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic negative(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [31:0] difference;
    difference = minuend - subtrahend;
    return difference[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic        small_step;
  logic        small_residual;
  logic        consecutive;        // n = last + 1
  logic        hunt_steady;
  logic [2:0]  hunt_next;

  always_comb begin
    // |t - last_t - 9,375| <= 64 as two sign tests, exact over the 32-bit range
    consecutive = frame_number == last_next;
    hunt_steady = consecutive && !negative(frame_stamp, spacing_low) && !negative(spacing_high, frame_stamp);
    hunt_next = hunt_steady ? hunt_run + 3'd1 : 3'd0;
    hunting = !locked && !link_down && frame_valid;
    anchor = hunting && hunt_next == 3'd4;
    used = locked && frame_valid;
    early = !negative(frame_number, index);
    stale = !early && ((!negative(index, frame_number) && !negative(index_behind, frame_number))
                       || negative(frame_number, first));
    accepted = used && !early && !stale;
    arrival = frame_stamp - history[frame_number[4:0]];
    residual = frame_stamp - history[frame_number[4:0]] - offset;
    step = frame_stamp - history[frame_number[4:0]] - offset_last;

    in_window = window || (known && !negative(frame_number, switch_open));

    small_step = (step[31:4] == '0 && (!step[3] || step[2:0] == '0)) || &step[31:3];
    small_residual = (residual[31:9] == '0 && (!residual[8] || residual[7:0] == '0)) || &residual[31:8];
    // The jump from the last residual is tested without 32-bit overflow.
    steady = consecutive && small_step
             && !(residual[31] != last_residual[31] && step[31] != residual[31]);
    restart = !steady || steady_run == 4'd7;
    sum_wrapped = sum + residual;
    closing = in_window && steady && steady_run == 4'd7
              && !negative(frame_number, switch_at) && !negative(frame_number, switch_close);
    window_limit = in_window && !closing
                   && !negative(frame_number, switch_at) && !negative(frame_number, switch_limit);

    // The offset update is taken from 8 x offset + sum + residual, so it is
    // one adder after the residual. The 32-bit wrap of the sum is put back
    // in the top bits.
    if (sum[31] == residual[31] && sum_wrapped[31] != sum[31])
      sum_wrap = sum[31] ? 3'b111 : 3'b001;
    else
      sum_wrap = 3'b000;
    sum_wide = scaled_sum + {{4{residual[31]}}, residual};
    offset_closed = {sum_wide[34:32] - sum_wrap, sum_wide[31:3]};
    scaled_sum_next = {sum_wide[35:32] - {sum_wrap[2], sum_wrap}, sum_wide[31:0]};

    outlier = !in_window && !small_residual;
    correct = accepted && !in_window && !outlier;
  end

  // TIMELINE CORRECTION
  // Residuals that correct the timeline are within +-256, so only ten bits
  // of the residual reach the shifted corrections. The four possible next
  // instants are summed in parallel, the one with both the period and the
  // correction through a carry-save layer, and the instant and the
  // correction decisions select among them last.
  logic [55:0] instant_step;
  logic [37:0] period_step;
  logic [55:0] instant_plus;
  logic [55:0] instant_moved;
  logic [55:0] instant_plus_moved;
  logic [55:0] save_sum;
  logic [54:0] save_carry;

  always_comb begin
    if (age < 8'd64) begin
      instant_step = {{46{residual[9]}}, residual[9:0]} << 21;
      period_step = {{28{residual[9]}}, residual[9:0]} << 17;
    end else begin
      instant_step = {{46{residual[9]}}, residual[9:0]} << 18;
      period_step = {{28{residual[9]}}, residual[9:0]} << 11;
    end
    instant_plus = instant + {18'd0, period};
    instant_moved = instant + instant_step;
    save_sum = instant ^ {18'd0, period} ^ instant_step;
    save_carry = (instant[54:0] & {17'd0, period}) | (instant[54:0] & instant_step[54:0])
                 | ({17'd0, period} & instant_step[54:0]);
    instant_plus_moved = save_sum + {save_carry, 1'b0};
  end

  // LOSS OF FRAME
  logic lost;
  logic [3:0] missing_limit;
  assign missing_limit = window ? 4'd11 : 4'd5;
  assign lost = locked && (link_down
                           || (due && !frame_valid && missing + 4'd1 >= missing_limit)
                           || (accepted && window_limit)
                           || (accepted && outlier && outliers == 5'd15));

  // LANDING
  // 1 <= index - n <= 32 is the sign of n - index and of index - 33 - n,
  // which also excludes index - n = -2^31.
  logic land_ok;
  assign land_ok = locked && !negative(land_frame, first) && negative(land_frame, index)
                   && negative(index_behind, land_frame);

  assign land_request = land_valid && land_ok;
  assign latched_recent = since_latch < 5'd18;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= '0;
      locked <= 1'b0;
      lof <= 1'b0;
      instant <= '0;
      period <= PERIOD_NOMINAL;
      index <= '0;
      first <= '0;
      offset <= '0;
      age <= '0;
      missing <= '0;
      outliers <= '0;
      window <= 1'b0;
      known <= 1'b0;
      switch_at <= '0;
      switch_open <= '0;
      switch_close <= '0;
      switch_limit <= '0;
      index_behind <= -32'd33;
      latched <= -32'd1;
      last_next <= 32'd1;
      steady_run <= '0;
      hunt_run <= '0;
      spacing_low <= 32'd9_311;
      spacing_high <= 32'd9_439;
      sum <= '0;
      scaled_sum <= '0;
      offset_last <= '0;
      last <= '0;
      last_residual <= '0;
      since_latch <= '1;
      trk_valid <= 1'b0;
      trk_frame <= '0;
      trk_code <= '0;
      trk_residual <= '0;
      early_count <= '0;
      stale_count <= '0;
      outlier_count <= '0;
      lof_count <= '0;
      land_ignored_count <= '0;
    end else begin
      tick <= tick + 32'd1;
      lof <= lost;
      trk_valid <= anchor || used;
      trk_frame <= frame_number;
      trk_residual <= accepted ? residual : 32'd0;

      if (lost) begin
        locked <= 1'b0;
        lof_count <= lof_count + 16'd1;
      end

      if (land_valid && !land_ok)
        land_ignored_count <= land_ignored_count + 16'd1;

      if (due)
        since_latch <= 5'd1;
      else if (since_latch != '1)
        since_latch <= since_latch + 5'd1;

      // Hunt and anchor
      if (!locked && link_down)
        hunt_run <= '0;
      if (hunting) begin
        hunt_run <= anchor ? 3'd0 : hunt_next;
        spacing_low <= frame_stamp + 32'd9_311;
        spacing_high <= frame_stamp + 32'd9_439;
      end
      if (anchor) begin
        locked <= 1'b1;
        // A switch less than 32 frames before the anchor frame is kept.
        known <= known && !(!negative(frame_number, switch_at) && !negative(frame_number, switch_close));
      end

      // Every hunt frame loads the anchor's values, which nothing reads before
      // locked is set, so only locked, the known switch and the hunt count
      // wait for the late anchor decision.

      // Timeline
      if (hunting) begin
        instant <= {frame_stamp, 24'd0} + 56'({period, 3'd0}) + 56'({period, 1'd0}) - {ANCHOR_LEAD, 24'd0};
        index <= frame_number + 32'd10;
        index_behind <= frame_number - 32'd23;
        latched <= frame_number + 32'd9;
        first <= frame_number + 32'd16;
      end else if (locked) begin
        case ({due, correct})
          2'b00: instant <= instant;
          2'b01: instant <= instant_moved;
          2'b10: instant <= instant_plus;
          default: instant <= instant_plus_moved;
        endcase
        if (due) begin
          index <= index + 32'd1;
          index_behind <= index_behind + 32'd1;
          latched <= index;
        end
      end
      if (correct)
        period <= period + period_step;

      // Frame counts
      if (hunting) begin
        age <= '0;
        missing <= '0;
        outliers <= '0;
      end else if (locked) begin
        missing <= frame_valid ? 4'd0 : missing + {3'd0, due};
        if (frame_valid && age != '1)
          age <= age + 8'd1;
        if (accepted && !in_window)
          outliers <= outlier ? outliers + 5'd1 : 5'd0;
      end

      // Window
      if (hunting) begin
        offset <= ANCHOR_LEAD;
        window <= 1'b0;
        steady_run <= '0;
        sum <= '0;
        scaled_sum <= {ANCHOR_LEAD[31], ANCHOR_LEAD, 3'd0};
      end else if (accepted && in_window) begin
        window <= !closing;
        if (closing) begin
          known <= 1'b0;
          offset <= offset_closed;
        end
        steady_run <= restart ? 4'd0 : steady_run + 4'd1;
        sum <= restart ? 32'd0 : sum_wrapped;
        if (!steady)
          scaled_sum <= {offset[31], offset, 3'd0};
        else if (steady_run == 4'd7)
          scaled_sum <= closing ? {offset_closed[31], offset_closed, 3'd0} : {offset[31], offset, 3'd0};
        else
          scaled_sum <= scaled_sum_next;
      end

      // Last frame
      // A closing leaves offset_last wrong for one cycle, in which no frame
      // can be in a window.
      if (hunting) begin
        last <= frame_number;
        last_next <= frame_number + 32'd1;
        last_residual <= '0;
        offset_last <= ANCHOR_LEAD;
      end else if (accepted) begin
        last <= frame_number;
        last_next <= frame_number + 32'd1;
        last_residual <= residual;
        offset_last <= arrival;
      end else if (locked) begin
        offset_last <= offset + last_residual;
      end

      // Codes and counters
      if (hunting)
        trk_code <= CODE_ANCHOR;
      else if (used)
        trk_code <= early ? CODE_EARLY : stale ? CODE_STALE
                    : in_window ? (closing ? CODE_CLOSED : CODE_WINDOW)
                    : outlier ? CODE_OUTLIER : CODE_TRACKED;
      if (used && early)
        early_count <= early_count + 16'd1;
      if (used && stale)
        stale_count <= stale_count + 16'd1;
      if (accepted && outlier)
        outlier_count <= outlier_count + 16'd1;

      // Switch, in hunt too. It comes last, so a new S survives the close
      // or the anchor of the same cycle, and a later S extends an open window.
      if (switch_valid && negative(last, switch_frame) && (!known || negative(switch_at, switch_frame))) begin
        known <= 1'b1;
        switch_at <= switch_frame;
        switch_open <= switch_frame - 32'd10;
        switch_close <= switch_frame + 32'd32;
        switch_limit <= switch_frame + 32'd256;
      end
    end
  end

endmodule
