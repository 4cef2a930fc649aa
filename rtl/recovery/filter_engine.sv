// Pipelined loop filter shared by the 16 recovery loops, with its pass arbiter and state memory.
module filter_engine
  import recovery_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       mode,            // 0 E1, 1 DS1
  input  logic [15:0]       enable,

  input  logic              hold_request,
  input  logic              land_request,
  input  logic [31:0]       land_frame,
  input  logic [31:0]       latched,         // frame of the latest latch strobe
  input  logic              latched_recent,  // strobed less than 18 cycles ago

  input  logic [15:0][19:0] written,         // W of every circuit
  input  logic [15:0][19:0] rcount,
  output logic [8:0]        history_address,
  input  logic [27:0]       history_data,

  output logic [15:0]       freq_load,
  output logic [31:0]       freq_value,
  output logic [15:0]       ais,
  output logic [15:0]       jump_valid,
  output logic [11:0]       jump_words,
  output logic [4:0]        jump_bits,

  output logic              upd_valid,
  output logic [3:0]        upd_circuit,
  output logic [31:0]       upd_frame,
  output logic [1:0]        upd_kind,
  output logic [31:0]       upd_error,
  output logic [31:0]       upd_integral,
  output logic [31:0]       upd_freq,
  output logic [19:0]       upd_base,
  output logic              upd_gear,
  output logic              upd_ais,
  output logic              upd_slip,

  output logic [15:0][15:0] slips,
  output logic [15:0]       land_dropped_count
);

  localparam logic [21:0] MODULUS = {2'd0, COUNT_MODULUS};
  localparam logic [19:0] FILL_LIMIT = 20'(BUFFER_BITS);

  // PASS ARBITER
  // A waiting request that may start leaves the slot first, then a new
  // request takes the slot (a hold always, a landing only when the slot is
  // free) and starts at once if the engine is idle.
  logic        issue_active;
  logic [3:0]  issue_circuit;
  logic        issue_hold;
  logic [31:0] issue_frame;
  logic        issue_bank;
  logic        wait_valid;
  logic        wait_hold;
  logic [31:0] wait_frame;
  logic        wait_bank;
  logic [15:0][19:0] snapshot [0:1];

  logic        start_waiting;
  logic        start_fresh;
  logic        take;
  logic        capture;                    // a landing request is taken this cycle
  logic        capture_bank;
  logic        dropped;
  logic        start;
  logic        start_hold;
  logic [31:0] head_frame;               // frame of the pass that can start now
  logic        start_bank;

  function automatic logic guarded(input logic [31:0] frame);
    return latched_recent && frame == latched;
  endfunction

  always_comb begin
    start_waiting = !issue_active && wait_valid && (wait_hold || !guarded(wait_frame));
    take = hold_request || (land_request && (!wait_valid || start_waiting));
    capture = take && !hold_request;
    dropped = land_request && !capture;
    start_fresh = !issue_active && !start_waiting && take && (hold_request || !guarded(land_frame));
    capture_bank = start_waiting ? !wait_bank : issue_active && !issue_bank;
    start = start_waiting || start_fresh;
    start_hold = start_waiting ? wait_hold : hold_request;
    head_frame = wait_valid ? wait_frame : land_frame;
    start_bank = start_waiting ? wait_bank : capture_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_circuit <= '0;
      issue_hold <= 1'b0;
      issue_frame <= '0;
      issue_bank <= 1'b0;
      wait_valid <= 1'b0;
      wait_hold <= 1'b0;
      wait_frame <= '0;
      wait_bank <= 1'b0;
      land_dropped_count <= '0;
    end else begin
      if (start) begin
        issue_active <= 1'b1;
        issue_circuit <= 4'd1;
        issue_hold <= start_hold;
        issue_frame <= head_frame;
        issue_bank <= start_bank;
      end else if (issue_active) begin
        issue_circuit <= issue_circuit + 4'd1;
        if (issue_circuit == 4'd15)
          issue_active <= 1'b0;
      end

      if (take && !start_fresh) begin
        wait_valid <= 1'b1;
        wait_hold <= hold_request;
        wait_frame <= land_frame;
        wait_bank <= capture_bank;
      end else if (start) begin
        wait_valid <= 1'b0;
      end

      if (dropped)
        land_dropped_count <= land_dropped_count + 16'd1;
    end
  end

  // A bank copies W in every cycle until a landing request holds it, so the
  // copy of the request cycle is already in the bank and no late decision
  // drives the enables of its 320 registers.
  logic [1:0] held;

  always_comb
    for (int bank = 0; bank < 2; bank++)
      held[bank] = (issue_active && !issue_hold && issue_bank == 1'(bank))
                   || (wait_valid && !wait_hold && wait_bank == 1'(bank));

  always_ff @(posedge clk)
    for (int bank = 0; bank < 2; bank++)
      if (!held[bank])
        snapshot[bank] <= written;

  // STATE MEMORY
  typedef struct packed {
    logic [31:0] integral;
    logic [19:0] base;
    logic [8:0]  steady;
    logic        gear;
    logic        clear;
  } loop_state_t;

  loop_state_t state_memory [0:15];
  logic [15:0] fresh;                       // entry still holds its reset values
  logic [15:0] recenter;

  // PIPELINE
  function automatic logic [31:0] nominal_of(input logic ds1);
    return ds1 ? FREQ_DS1 : FREQ_E1;
  endfunction

  typedef struct packed {
    logic [3:0]  circuit;
    logic        hold;
    logic [31:0] frame;
    logic        enable;
    logic        ds1;
    logic        recenter;
    logic        ais;
    loop_state_t state;
  } pass_t;

  typedef enum logic [1:0] {
    DO_FILTER = 2'd0,
    DO_RECENTER = 2'd1,
    DO_HOLD = 2'd2,
    DO_DISABLE = 2'd3
  } action_t;

  logic        valid [1:11];
  pass_t [11:1] pass;
  logic [19:0] written_1;
  logic [19:0] rcount_1;
  logic [19:0] written_2;
  logic [27:0] history_2;
  logic [21:0] live_2;                   // differences before the reduction modulo M
  logic [21:0] fill_3;
  logic [21:0] live_3;
  logic [7:0]  fraction_3;
  logic [19:0] fill_4;                   // modulo M, in [0, M)
  logic [19:0] live_4;
  logic [7:0]  fraction_4;
  logic        slip [5:11];
  logic [31:0] error [5:11];
  action_t     action [5:11];
  logic [20:0] dividend_5;
  logic [21:0] base_sum_6;
  logic [31:0] clamped [6:7];
  logic        small_7;
  logic        big_7;
  logic [32:0] sum_7;
  logic [31:0] integral [8:10];
  logic [31:0] proportional_8;
  logic [31:0] nominal_8;
  logic [31:0] freq_proportional_9;
  logic [31:0] integral_half_9;
  logic [31:0] freq_hold [9:10];
  logic [31:0] freq_filter_10;
  logic [8:0]  steady [8:10];
  logic        gear [8:10];
  logic [19:0] base_new [7:10];
  logic [19:0] dividend [6:11];
  logic        odd [6:11];               // low bit of the dividend
  logic [3:0]  remainder [6:11];
  logic [11:0] quotient [6:11];

  // Stage 0: read state, history and counts
  pass_t       pass_0;
  loop_state_t state_0;

  always_comb begin
    state_0 = fresh[issue_circuit] ? '0 : state_memory[issue_circuit];
    pass_0.circuit = issue_circuit;
    pass_0.hold = issue_active ? issue_hold : start_hold;
    pass_0.frame = issue_active ? issue_frame : head_frame;
    pass_0.enable = enable[issue_circuit];
    pass_0.ds1 = mode[issue_circuit];
    pass_0.recenter = recenter[issue_circuit];
    pass_0.ais = ais[issue_circuit];
    pass_0.state = state_0;
    history_address = {issue_circuit, pass_0.frame[4:0]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid[1] <= 1'b0;
    else
      valid[1] <= issue_active || start;
    for (int k = 2; k <= 11; k++)
      valid[k] <= rst ? 1'b0 : valid[k-1];
  end

  always_ff @(posedge clk) begin
    pass[1] <= pass_0;
    if (issue_active)
      written_1 <= snapshot[issue_bank][issue_circuit];
    else if (wait_valid)
      written_1 <= snapshot[wait_bank][0];
    else
      written_1 <= written[0];
    rcount_1 <= rcount[issue_circuit];
  end

  // Stage 1: live fill, and the history word registered off the block
  always_ff @(posedge clk) begin
    written_2 <= written_1;
    history_2 <= history_data;
    live_2 <= {2'd0, written_1} - {2'd0, rcount_1} - {2'd0, pass[1].state.base};
  end

  // Stage 2: fill at the smoothed instant, in (-2M, M)
  always_ff @(posedge clk) begin
    fill_3 <= {2'd0, written_2} - {2'd0, history_2[27:8]} - {2'd0, pass[2].state.base};
    live_3 <= live_2;
    fraction_3 <= history_2[7:0];
  end

  // Stage 3: reduction modulo M
  // The results are below M < 2^20, so 20-bit sums give them exactly.
  function automatic logic [19:0] modulo(input logic [21:0] difference);
    if (!difference[21])
      return difference[19:0];
    else if ($signed(difference) >= -$signed(MODULUS))
      return difference[19:0] + COUNT_MODULUS;
    else
      return difference[19:0] + {COUNT_MODULUS[18:0], 1'b0};
  endfunction

  always_ff @(posedge clk) begin
    fill_4 <= modulo(fill_3);
    live_4 <= modulo(live_3);
    fraction_4 <= fraction_3;
  end

  // Stage 4: error, address jump, slip and action
  // A fill at or above M/2 stands for fill - M. The error's upper bits are
  // the jump D = e >>> 8, and the dividend is D + M, which is positive and
  // equal to D modulo 73,728.
  logic        negative_4;
  logic [20:0] target_4;
  logic [20:0] jump_4;
  logic        slip_4;

  always_comb begin
    negative_4 = fill_4[19] || (fill_4[18] && fill_4[17:15] != 3'd0);
    target_4 = {1'b0, pass[4].ds1 ? TARGET_DS1 : TARGET_E1};
    jump_4 = {1'b0, fill_4} - target_4 - {20'd0, fraction_4 != 8'd0}
             - (negative_4 ? MODULUS[20:0] : 21'd0);
    slip_4 = pass[4].enable && !pass[4].recenter && live_4 > FILL_LIMIT;
  end

  always_ff @(posedge clk) begin
    error[5] <= {{3{jump_4[20]}}, jump_4, 8'(-fraction_4)};
    dividend_5 <= jump_4 + MODULUS[20:0];
    slip[5] <= slip_4;
    if (!pass[4].enable)
      action[5] <= DO_DISABLE;
    else if (pass[4].hold)
      action[5] <= DO_HOLD;
    else if (pass[4].recenter || slip_4)
      action[5] <= DO_RECENTER;
    else
      action[5] <= DO_FILTER;
  end

  // Stage 5: clamp, new base before its reduction
  always_ff @(posedge clk) begin
    if ($signed(error[5]) > 32'sd8388607)
      clamped[6] <= 32'sd8388607;
    else if ($signed(error[5]) < -32'sd8388608)
      clamped[6] <= -32'sd8388608;
    else
      clamped[6] <= error[5];
    base_sum_6 <= {2'd0, pass[5].state.base} + {1'b0, dividend_5};
  end

  // Stage 6: integrator sum and error size, new base modulo M
  always_ff @(posedge clk) begin
    if (base_sum_6 >= {MODULUS[20:0], 1'b0})
      base_new[7] <= base_sum_6[19:0] - {COUNT_MODULUS[18:0], 1'b0};
    else if (base_sum_6 >= MODULUS)
      base_new[7] <= base_sum_6[19:0] - COUNT_MODULUS;
    else
      base_new[7] <= base_sum_6[19:0];

    sum_7 <= {pass[6].state.integral[31], pass[6].state.integral}
             + (pass[6].state.gear ? {clamped[6][31], clamped[6]} : {clamped[6][28:0], 4'd0});
    small_7 <= $signed(clamped[6]) > -32'sd128 && $signed(clamped[6]) < 32'sd128;
    big_7 <= $signed(clamped[6]) >= 32'sd16384 || $signed(clamped[6]) <= -32'sd16384;
    clamped[7] <= clamped[6];
  end

  // Stage 7: saturation, proportional term, gear
  logic [31:0] scaled_7;
  always_comb
    scaled_7 = pass[7].state.gear ? 32'($signed(clamped[7]) >>> 2) : clamped[7];

  always_ff @(posedge clk) begin
    if ($signed(sum_7) > 33'sd2147483647)
      integral[8] <= 32'h7fff_ffff;
    else if ($signed(sum_7) < -33'sd2147483648)
      integral[8] <= 32'h8000_0000;
    else
      integral[8] <= sum_7[31:0];

    if ($signed(scaled_7) > 32'sd32767)
      proportional_8 <= 32'sd32767;
    else if ($signed(scaled_7) < -32'sd32768)
      proportional_8 <= -32'sd32768;
    else
      proportional_8 <= scaled_7;

    nominal_8 <= nominal_of(pass[7].ds1);

    steady[8] <= pass[7].state.steady;
    gear[8] <= pass[7].state.gear;
    if (!pass[7].state.gear) begin
      if (!small_7)
        steady[8] <= '0;
      else if (pass[7].state.steady == 9'd255) begin
        steady[8] <= '0;
        gear[8] <= 1'b1;
      end else
        steady[8] <= pass[7].state.steady + 9'd1;
    end else if (big_7) begin
      gear[8] <= 1'b0;
    end
  end

  // Stage 8: frequency terms
  always_ff @(posedge clk) begin
    freq_proportional_9 <= nominal_8 + proportional_8;
    integral_half_9 <= 32'($signed(integral[8]) >>> 16);
    freq_hold[9] <= nominal_8 + 32'($signed(pass[8].state.integral) >>> 16);
  end

  // Stage 9: filter frequency
  always_ff @(posedge clk)
    freq_filter_10 <= freq_proportional_9 + integral_half_9;

  // Read address jump, divided by 18 over stages 5 to 10. The upper 20 bits
  // are divided by 9, which keeps every step a function of five bits, and
  // the low bit joins the remainder at the end. A step is a table of
  // {quotient bit, remainder} by the 5-bit trial, so that synthesis makes it
  // one LUT level instead of a carry chain.
  function automatic logic [159:0] nine_table();
    logic [159:0] table_bits;
    for (int trial = 0; trial < 32; trial++)
      table_bits[5*trial +: 5] = trial >= 9 ? {1'b1, 4'(trial - 9)} : {1'b0, 4'(trial)};
    return table_bits;
  endfunction

  localparam logic [159:0] NINE_STEP = nine_table();

  function automatic logic [35:0] divide(input logic [19:0] number, input logic [3:0] rest,
                                         input logic [11:0] ratio, input int steps);
    logic [4:0] result;
    for (int i = 0; i < steps; i++) begin
      result = NINE_STEP[5*{rest, number[19]} +: 5];
      number = number << 1;
      rest = result[3:0];
      ratio = {ratio[10:0], result[4]};
    end
    return {number, rest, ratio};
  endfunction

  always_ff @(posedge clk) begin
    {dividend[6], remainder[6], quotient[6]} <= divide(dividend_5[20:1], 4'd0, 12'd0, 4);
    {dividend[7], remainder[7], quotient[7]} <= divide(dividend[6], remainder[6], quotient[6], 4);
    for (int k = 8; k <= 11; k++)
      {dividend[k], remainder[k], quotient[k]} <= divide(dividend[k-1], remainder[k-1], quotient[k-1], 3);
    odd[6] <= dividend_5[0];
    for (int k = 7; k <= 11; k++)
      odd[k] <= odd[k-1];
  end

  // Delay lines
  always_ff @(posedge clk) begin
    pass[11:2] <= pass[10:1];
    for (int k = 6; k <= 10; k++) begin
      slip[k] <= slip[k-1];
      error[k] <= error[k-1];
      action[k] <= action[k-1];
    end
    for (int k = 8; k <= 10; k++)
      base_new[k] <= base_new[k-1];
    for (int k = 9; k <= 10; k++) begin
      integral[k] <= integral[k-1];
      steady[k] <= steady[k-1];
      gear[k] <= gear[k-1];
    end
    freq_hold[10] <= freq_hold[9];
  end

  // Stage 10: results
  loop_state_t result_state_11;
  logic [31:0] result_freq_11;
  logic        result_recenter_11;
  logic        result_ais_11;

  always_ff @(posedge clk) begin
    error[11] <= error[10];
    action[11] <= action[10];
    slip[11] <= slip[10];
    result_state_11 <= pass[10].state;
    result_recenter_11 <= 1'b1;
    result_ais_11 <= 1'b1;
    case (action[10])
      DO_DISABLE: begin
        result_freq_11 <= nominal_of(pass[10].ds1);
        result_state_11.integral <= '0;
        result_state_11.gear <= 1'b0;
        result_state_11.steady <= '0;
        result_state_11.clear <= 1'b0;
      end
      DO_HOLD: begin
        result_freq_11 <= freq_hold[10];
        result_state_11.clear <= 1'b0;
      end
      DO_RECENTER: begin
        result_freq_11 <= freq_hold[10];
        result_state_11.base <= base_new[10];
        result_state_11.steady <= '0;
        result_state_11.clear <= 1'b1;
        result_recenter_11 <= 1'b0;
      end
      default: begin
        result_freq_11 <= freq_filter_10;
        result_state_11.integral <= integral[10];
        result_state_11.steady <= steady[10];
        result_state_11.gear <= gear[10];
        result_state_11.clear <= 1'b0;
        result_recenter_11 <= 1'b0;
        result_ais_11 <= pass[10].ais && !pass[10].state.clear;
      end
    endcase
  end

  // Stage 11: write back, results take effect in the next cycle
  always_comb begin
    freq_load = '0;
    jump_valid = '0;
    if (valid[11]) begin
      freq_load[pass[11].circuit] = 1'b1;
      jump_valid[pass[11].circuit] = action[11] == DO_RECENTER;
    end
    freq_value = result_freq_11;
    jump_words = quotient[11];
    jump_bits = {remainder[11], odd[11]};
  end

  always_ff @(posedge clk)
    if (valid[11])
      state_memory[pass[11].circuit] <= result_state_11;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
      recenter <= '1;
      ais <= '1;
      slips <= '0;
      upd_valid <= 1'b0;
      upd_circuit <= '0;
      upd_frame <= '0;
      upd_kind <= '0;
      upd_error <= '0;
      upd_integral <= '0;
      upd_freq <= '0;
      upd_base <= '0;
      upd_gear <= 1'b0;
      upd_ais <= 1'b0;
      upd_slip <= 1'b0;
    end else begin
      upd_valid <= valid[11];
      if (valid[11]) begin
        fresh[pass[11].circuit] <= 1'b0;
        recenter[pass[11].circuit] <= result_recenter_11;
        ais[pass[11].circuit] <= result_ais_11;
        if (slip[11] && !pass[11].hold)
          slips[pass[11].circuit] <= slips[pass[11].circuit] + 16'd1;
        upd_circuit <= pass[11].circuit;
        upd_frame <= pass[11].hold ? 32'd0 : pass[11].frame;
        upd_kind <= action[11] == DO_DISABLE ? KIND_DISABLED
                    : action[11] == DO_HOLD ? KIND_HOLD
                    : action[11] == DO_RECENTER ? KIND_RECENTER : KIND_FILTER;
        upd_error <= pass[11].hold ? 32'd0 : error[11];
        upd_integral <= result_state_11.integral;
        upd_freq <= result_freq_11;
        upd_base <= result_state_11.base;
        upd_gear <= result_state_11.gear;
        upd_ais <= result_ais_11;
        upd_slip <= slip[11] && !pass[11].hold;
      end
    end
  end

endmodule
