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
  output logic [31:0] land_staged,    // land_frame as it leaves the input stages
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

  // INPUT STAGES
  typedef struct packed {
    logic        frame_valid;
    logic [31:0] frame_number;
    logic [31:0] frame_stamp;
    logic        switch_valid;
    logic [31:0] switch_frame;
    logic        link_down;
    logic        land_valid;
    logic [31:0] land_frame;
  } tracker_inputs_t;

  tracker_inputs_t stage1, stage2, stage3;

  always_ff @(posedge clk) begin
    stage1 <= {frame_valid, frame_number, frame_stamp, switch_valid, switch_frame, link_down, land_valid, land_frame};
    stage2 <= stage1;
    stage3 <= stage2;
    if (rst) begin
      {stage1.frame_valid, stage1.switch_valid, stage1.link_down, stage1.land_valid} <= '0;
      {stage2.frame_valid, stage2.switch_valid, stage2.link_down, stage2.land_valid} <= '0;
      {stage3.frame_valid, stage3.switch_valid, stage3.link_down, stage3.land_valid} <= '0;
    end
  end

  assign land_staged = stage3.land_frame;

  // STATE
  logic [55:0] instant;
  logic [37:0] period;
  logic [31:0] index;
  logic [31:0] index_behind;       // index - 33
  logic [31:0] next_index;         // index + 1
  logic [31:0] next_behind;        // index - 32
  logic [31:0] first;
  logic [31:0] offset;
  logic [7:0]  age;
  logic [3:0]  missing;
  logic [4:0]  outliers;
  logic        window;
  logic        known;              // switch frame S is known
  logic [31:0] switch_at;          // S
  logic [31:0] switch_early;       // S - 31
  logic [31:0] switch_open;        // S - 10
  logic [31:0] switch_close;       // S + 32
  logic [31:0] switch_limit;       // S + 256
  logic [31:0] last_next;          // last + 1
  logic [3:0]  steady_run;         // steady run length in the window
  logic [2:0]  hunt_run;           // steady arrivals in hunt
  logic [31:0] spacing_low;        // stamp of the last frame + 9,375 - 64
  logic [31:0] spacing_high;       // and + 9,375 + 64
  logic [31:0] sum;
  logic [31:0] last;
  logic [31:0] last_residual;
  logic [4:0]  since_latch;        // saturates at 31

  assign trk_instant = instant;
  assign trk_period = period;
  assign trk_offset = offset;

  // Only the sign of the difference is wanted.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic negative(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [31:0] difference;
    difference = minuend - subtrahend;
    return difference[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // INSTANTS
  logic due;
  assign due = locked && !negative(tick, instant[55:24]);
  assign latch = due;
  assign latch_frame = index[4:0];

  // FRAME PREPARATION
  // A frame's residual and range tests are formed while it is in the input
  // stages, which is exact only because frames are at least 195 cycles apart
  // and nothing else moves the state they read. The exceptions are an
  // instant (index steps) and a taken switch (S changes) in the cycle before
  // the decision, so both outcomes are formed and one is selected at the end
  // of that cycle. An instant leaves the residual's term as it was, because
  // it adds period to instant and 1 to index.

  // Stage 1 to 2: the instant of n as the timeline places it, against the stamp
  // The term (instant - (index - n) x period) >> 24 is instant[55:24] less the
  // integer bits of (index - n) x period + ~instant[23:0], which carry the
  // borrow of the fraction. The product is summed from radix-4 digits of
  // index - n, each picking 0, 1, 2 or 3 times period.
  logic [5:0]  behind;             // index - n, 0 to 32 for a frame used at its decision
  logic [39:0] period_three;       // 3 x period, a cycle late
  /* verilator lint_off UNUSEDSIGNAL */
  logic [44:0] placed_sum;         // only its integer bits are kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] placed;             // integer bits of (index - n) x period + ~instant[23:0]
  logic [31:0] arrival;            // t - offset - instant[55:24]
  logic [31:0] arrival_step;       // and - last_r
  logic [31:0] arrival_sum;        // and + sum
  logic [31:0] stamp_lead;         // t - 89,063
  logic [41:0] period_ten;         // 10 x period, a cycle late
  logic [31:0] next_early;         // S - 31, S - 10, S + 32 and S + 256 of the switch in stage 3
  logic [31:0] next_open;
  logic [31:0] next_close;
  logic [31:0] next_limit;

  function automatic logic [39:0] multiple(input logic [1:0] digit, input logic [37:0] single,
                                          input logic [39:0] triple);
    case (digit)
      2'd0: return '0;
      2'd1: return {2'd0, single};
      2'd2: return {1'd0, single, 1'd0};
      default: return triple;
    endcase
  endfunction

  always_comb begin
    behind = index[5:0] - stage1.frame_number[5:0];
    placed_sum = {5'd0, multiple(behind[1:0], period, period_three)}
               + {3'd0, multiple(behind[3:2], period, period_three), 2'd0}
               + {1'd0, multiple(behind[5:4], period, period_three), 4'd0}
               + {21'd0, ~instant[23:0]};
  end

  always_ff @(posedge clk) begin
    period_three <= {2'd0, period} + {1'd0, period, 1'd0};
    placed <= placed_sum[44:24];
    arrival <= stage1.frame_stamp - offset - instant[55:24];
    arrival_step <= stage1.frame_stamp - offset - last_residual - instant[55:24];
    arrival_sum <= stage1.frame_stamp - offset + sum - instant[55:24];
    stamp_lead <= stage1.frame_stamp - ANCHOR_LEAD;
    period_ten <= {period, 3'd0} + {2'd0, period, 1'd0};
    next_early <= stage2.switch_frame - 32'd31;
    next_open <= stage2.switch_frame - 32'd10;
    next_close <= stage2.switch_frame + 32'd32;
    next_limit <= stage2.switch_frame + 32'd256;
  end

  // Stage 2 to 3: residual and its tests
  typedef struct packed {
    logic [31:0] residual;
    logic [31:0] sum;              // sum + r, wrapping
    logic        bounded;          // |r| <= 256
    logic        smooth;           // |r - last_r| <= 8, without overflow
  } measure_t;

  function automatic measure_t measure(input logic [20:0] lead, input logic [31:0] from_offset,
                                       input logic [31:0] from_last, input logic [31:0] from_sum,
                                       input logic last_sign);
    measure_t result;
    logic [31:0] step;
    result.residual = from_offset + {11'd0, lead};
    result.sum = from_sum + {11'd0, lead};
    step = from_last + {11'd0, lead};
    result.bounded = (result.residual[31:9] == '0 && (!result.residual[8] || result.residual[7:0] == '0))
                   || &result.residual[31:8];
    result.smooth = ((step[31:4] == '0 && (!step[3] || step[2:0] == '0)) || &step[31:3])
                  && !(result.residual[31] != last_sign && step[31] != result.residual[31]);
    return result;
  endfunction

  logic      switch_take;
  logic      early_now, early_due;
  logic      stale_now, stale_due;
  logic      opening_old, opening_new;
  logic      past_old, past_new;    // n - S >= 32
  logic      ahead_old, ahead_new;  // n - S <= -32
  logic      limit_old, limit_new;  // n - S >= 256

  always_comb begin
    early_now = !negative(stage2.frame_number, index);
    stale_now = !early_now && ((!negative(index, stage2.frame_number)
                                && !negative(index_behind, stage2.frame_number))
                               || negative(stage2.frame_number, first));
    early_due = !negative(stage2.frame_number, next_index);
    stale_due = !early_due && ((!negative(next_index, stage2.frame_number)
                                && !negative(next_behind, stage2.frame_number))
                               || negative(stage2.frame_number, first));

    opening_old = known && !negative(stage2.frame_number, switch_open);
    opening_new = !negative(stage2.frame_number, next_open);
    past_old = !negative(stage2.frame_number, switch_at) && !negative(stage2.frame_number, switch_close);
    past_new = !negative(stage2.frame_number, stage3.switch_frame)
               && !negative(stage2.frame_number, next_close);
    ahead_old = negative(stage2.frame_number, switch_at) && negative(stage2.frame_number, switch_early);
    ahead_new = negative(stage2.frame_number, stage3.switch_frame)
                && negative(stage2.frame_number, next_early);
    limit_old = !negative(stage2.frame_number, switch_at) && !negative(stage2.frame_number, switch_limit);
    limit_new = !negative(stage2.frame_number, stage3.switch_frame)
                && !negative(stage2.frame_number, next_limit);
  end

  measure_t    measured;
  logic        consecutive;        // n = last + 1
  logic        hunt_steady;        // and |t - last_t - 9,375| <= 64
  logic        early;
  logic        stale;
  logic        opening;            // S known and n - (S - 10) >= 0
  logic        past;
  logic        ahead;
  logic        beyond;
  logic [55:0] anchor_instant;

  always_ff @(posedge clk) begin
    measured <= measure(placed, arrival, arrival_step, arrival_sum, last_residual[31]);
    consecutive <= stage2.frame_number == last_next;
    hunt_steady <= stage2.frame_number == last_next && !negative(stage2.frame_stamp, spacing_low)
                   && !negative(spacing_high, stage2.frame_stamp);
    early <= due ? early_due : early_now;
    stale <= due ? stale_due : stale_now;
    opening <= switch_take ? opening_new : opening_old;
    past <= switch_take ? past_new : past_old;
    ahead <= switch_take ? ahead_new : ahead_old;
    beyond <= switch_take ? limit_new : limit_old;
    anchor_instant <= {stamp_lead, 24'd0} + {14'd0, period_ten};
  end

  // FRAME DECISION
  logic hunting;                   // a frame in hunt
  logic anchor;
  logic used;
  logic accepted;
  logic in_window;
  logic steady;
  logic restart;                   // the window's steady run starts again
  logic closing;
  logic window_limit;
  logic outlier;
  logic correct;
  logic [2:0] hunt_next;
  logic [31:0] offset_closed;

  always_comb begin
    hunt_next = hunt_steady ? hunt_run + 3'd1 : 3'd0;
    hunting = !locked && !stage3.link_down && stage3.frame_valid;
    anchor = hunting && hunt_next == 3'd4;
    used = locked && stage3.frame_valid;
    accepted = used && !early && !stale;
    in_window = window || opening;
    steady = consecutive && measured.smooth;
    restart = !steady || steady_run == 4'd7;
    closing = in_window && steady && steady_run == 4'd7 && past;
    window_limit = in_window && !closing && beyond;
    outlier = !in_window && !measured.bounded;
    correct = accepted && !in_window && !outlier;
    offset_closed = offset + {{3{measured.sum[31]}}, measured.sum[31:3]};
  end

  // TIMELINE CORRECTION
  // Residuals that correct the timeline are within +-256, so only ten bits
  // of the residual reach the shifted corrections. The four possible next
  // instants are summed in parallel, the one with both the period and the
  // correction through a carry-save layer, and the instant and the
  // correction decisions select among them last.
  logic [9:0]  residual_low;
  logic [55:0] instant_step;
  logic [37:0] period_step;
  logic [55:0] instant_plus;
  logic [55:0] instant_moved;
  logic [55:0] instant_plus_moved;
  logic [55:0] save_sum;
  logic [54:0] save_carry;

  always_comb begin
    residual_low = measured.residual[9:0];
    if (age < 8'd64) begin
      instant_step = {{46{residual_low[9]}}, residual_low} << 21;
      period_step = {{28{residual_low[9]}}, residual_low} << 17;
    end else begin
      instant_step = {{46{residual_low[9]}}, residual_low} << 18;
      period_step = {{28{residual_low[9]}}, residual_low} << 11;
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
  assign lost = locked && (stage3.link_down
                           || (due && !stage3.frame_valid && missing + 4'd1 >= missing_limit)
                           || (accepted && window_limit)
                           || (accepted && outlier && outliers == 5'd15));

  // LANDING
  // 1 <= index - n <= 32 is the sign of n - index and of index - 33 - n,
  // which also excludes index - n = -2^31.
  logic land_ok;
  assign land_ok = locked && !negative(stage3.land_frame, first) && negative(stage3.land_frame, index)
                   && negative(index_behind, stage3.land_frame);

  assign land_request = stage3.land_valid && land_ok;
  assign latched_recent = since_latch < 5'd18;

  // SWITCH
  // A later switch extends an open window, and one in hunt is kept too.
  assign switch_take = stage3.switch_valid && negative(last, stage3.switch_frame)
                       && (!known || negative(switch_at, stage3.switch_frame));

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= '0;
      locked <= 1'b0;
      lof <= 1'b0;
      instant <= '0;
      period <= PERIOD_NOMINAL;
      index <= '0;
      index_behind <= -32'd33;
      next_index <= 32'd1;
      next_behind <= -32'd32;
      first <= '0;
      offset <= '0;
      age <= '0;
      missing <= '0;
      outliers <= '0;
      window <= 1'b0;
      known <= 1'b0;
      switch_at <= '0;
      switch_early <= '0;
      switch_open <= '0;
      switch_close <= '0;
      switch_limit <= '0;
      latched <= -32'd1;
      last_next <= 32'd1;
      steady_run <= '0;
      hunt_run <= '0;
      spacing_low <= 32'd9_311;
      spacing_high <= 32'd9_439;
      sum <= '0;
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
      trk_frame <= stage3.frame_number;
      trk_residual <= accepted ? measured.residual : 32'd0;

      if (lost) begin
        locked <= 1'b0;
        lof_count <= lof_count + 16'd1;
      end

      if (stage3.land_valid && !land_ok)
        land_ignored_count <= land_ignored_count + 16'd1;

      if (due)
        since_latch <= 5'd1;
      else if (since_latch != '1)
        since_latch <= since_latch + 5'd1;

      // Hunt and anchor
      if (!locked && stage3.link_down)
        hunt_run <= '0;
      if (hunting) begin
        hunt_run <= anchor ? 3'd0 : hunt_next;
        spacing_low <= stage3.frame_stamp + 32'd9_311;
        spacing_high <= stage3.frame_stamp + 32'd9_439;
      end
      if (anchor) begin
        locked <= 1'b1;
        known <= known && !past && !ahead;
      end

      // Every hunt frame loads the anchor's values, which nothing reads before
      // locked is set, so only locked, the known switch and the hunt count
      // wait for the anchor decision.

      // Timeline
      if (hunting) begin
        instant <= anchor_instant;
        index <= stage3.frame_number + 32'd10;
        index_behind <= stage3.frame_number - 32'd23;
        next_index <= stage3.frame_number + 32'd11;
        next_behind <= stage3.frame_number - 32'd22;
        latched <= stage3.frame_number + 32'd9;
        first <= stage3.frame_number + 32'd16;
      end else if (locked) begin
        case ({due, correct})
          2'b00: instant <= instant;
          2'b01: instant <= instant_moved;
          2'b10: instant <= instant_plus;
          default: instant <= instant_plus_moved;
        endcase
        if (due) begin
          index <= next_index;
          index_behind <= next_behind;
          next_index <= next_index + 32'd1;
          next_behind <= next_behind + 32'd1;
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
        missing <= stage3.frame_valid ? 4'd0 : missing + {3'd0, due};
        if (stage3.frame_valid && age != '1)
          age <= age + 8'd1;
        if (accepted && !in_window)
          outliers <= outlier ? outliers + 5'd1 : 5'd0;
      end

      // Window
      // Early and stale frames open the window too, and so does the anchor.
      if (hunting) begin
        offset <= ANCHOR_LEAD;
        window <= opening && !past;
        steady_run <= '0;
        sum <= '0;
      end else if (accepted && in_window) begin
        window <= !closing;
        if (closing) begin
          known <= 1'b0;
          offset <= offset_closed;
        end
        steady_run <= restart ? 4'd0 : steady_run + 4'd1;
        sum <= restart ? 32'd0 : measured.sum;
      end else if (used && !accepted && opening) begin
        window <= 1'b1;
      end

      // Last frame
      if (hunting) begin
        last <= stage3.frame_number;
        last_next <= stage3.frame_number + 32'd1;
        last_residual <= '0;
      end else if (accepted) begin
        last <= stage3.frame_number;
        last_next <= stage3.frame_number + 32'd1;
        last_residual <= measured.residual;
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

      // Switch, last, so a new S survives the close or the anchor of the same cycle
      if (switch_take) begin
        known <= 1'b1;
        switch_at <= stage3.switch_frame;
        switch_early <= next_early;
        switch_open <= next_open;
        switch_close <= next_close;
        switch_limit <= next_limit;
      end
    end
  end

endmodule
