// Compares, counts and pattern lookups of one monitor visit, so that the update only steers.
module framer_decode
  import framer_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  monitor_t state,                   // counts and flags pass by
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic     blocked,                 // initialize, restart or ingress LOS
  input  logic     bit_valid,
  input  logic     line_bit,
  input  logic     ds1,
  input  logic     multiframe_mode,
  input  phase_t [1:0] pair,                // E1 search table entry of this phase and the one 256 on
  output facts_t   facts,
  output phase_t [1:0] next_pair
);

  always_comb begin
    logic [7:0]  run_length;
    logic [5:0]  ones_needed;
    logic [11:0] ais_last;
    logic [9:0]  position_last;
    logic [4:0]  frame_last;
    logic [2:0]  c_index;
    logic        mismatch;
    logic [5:0]  crc_last;
    logic        expected;
    logic [7:0]  yellow_run;
    logic [3:0]  error_history;
    logic        frame_end;
    logic        slot_bit2;
    logic [9:0]  phase_last;
    phase_t [1:0] entry;
    phase_t      fas, nfas, fas_next, nfas_next;
    logic        half, full;
    logic [8:0]  fas_phase, nfas_phase;
    logic        fas_done, fas_next_done, nfas_done, nfas_next_done;

    facts = '0;
    run_length = ds1 ? 8'd175 : 8'd255;
    ones_needed = ds1 ? 6'd22 : 6'd32;
    ais_last = ds1 ? 12'd3087 : 12'd511;
    position_last = ds1 ? 10'd192 : 10'd255;
    frame_last = !ds1 ? 5'd15 : multiframe_mode ? 5'd23 : 5'd11;

    // LOS BY ZEROS
    facts.zero_run = state.zero_run + 8'd1;
    facts.ones = state.ones + 6'(line_bit && state.ones != 6'h3F);
    facts.run_full = facts.zero_run == run_length;
    facts.window_idle = state.zero_run == 0;
    facts.ones_enough = facts.ones >= ones_needed;
    facts.active = bit_valid && !blocked && !state.zero_los && (line_bit || !facts.run_full);

    // AIS WINDOWS
    facts.ais_zeros = state.ais_zeros + 2'(!line_bit && state.ais_zeros != 2'd3);
    facts.ais_window_end = state.ais_bits == ais_last;
    facts.ais_bits = state.ais_bits + 12'd1;

    // POSITION
    facts.first_bit = state.position == 10'd0;
    facts.third_bit = state.position == 10'd2;
    facts.fas_bit = state.position == 10'd7 && !state.frame[0];
    frame_end = state.position == position_last;
    slot_bit2 = state.position[2:0] == 3'd2;
    facts.position = frame_end ? 10'd0 : state.position + 10'd1;
    facts.frame = !frame_end ? state.frame : state.frame == frame_last ? 5'd0 : state.frame + 5'd1;

    // SEARCH PHASE
    phase_last = !ds1 ? 10'd511 : multiframe_mode ? ESF_SPACING - 10'd1 : SF_SPACING - 10'd1;
    facts.phase_wrap = state.phase == phase_last;
    facts.phase = facts.phase_wrap ? 10'd0 : state.phase + 10'd1;
    facts.double_frames = state.double_frames + 5'(facts.phase_wrap && state.double_frames != E1_SEARCH_LIMIT);
    facts.erase_here = state.erase && state.phase == state.rejected;

    // E1 WORDS
    facts.fas_ok = {state.shift[5:0], line_bit} == FAS_WORD;
    facts.fas_loss = facts.fas_bit && !facts.fas_ok && state.hits == 5'd2;
    facts.hits = state.hits + 5'd1;
    facts.mfas_ok = {state.mfas[4:0], line_bit} == MFAS_WORD;
    facts.frame11 = state.frame[3:0] == 4'd11;
    facts.e_frame = state.frame[3:0] == 4'd13 || state.frame[3:0] == 4'd15;
    facts.rai_same = line_bit == state.rai;
    facts.rai_fourth = state.rai_run == 8'd3;
    facts.rai_run = state.rai_run + 8'(state.rai_run != 8'hFF);

    // E1 SEARCH
    // One table entry holds the phase whose FAS word ends at this bit and the phase 256 bits away,
    // whose NFAS bit 2 is the oldest bit of the window. The first pass starts every entry afresh,
    // and a window that still holds bits from before the search checks nothing.
    half = state.phase[8];
    entry = state.first_pass && !half ? {FRESH_PHASE, FRESH_PHASE} : pair;
    fas = entry[half];
    nfas = entry[!half];
    full = !(state.first_pass && state.phase < 10'd6);

    fas_next = fas;
    nfas_next = nfas;
    if (full) begin
      fas_next.run = !facts.fas_ok ? 2'd0 : fas.run[1] ? 2'd3 : 2'd1;
      fas_next.clean = fas.clean && facts.fas_ok;
      nfas_next.run = !state.shift[5] ? 2'd0 : nfas.run == 2'd1 ? 2'd2 : nfas.run;
      nfas_next.clean = nfas.clean && state.shift[5];
    end
    next_pair = half ? {fas_next, nfas_next} : {nfas_next, fas_next};

    facts.clean = state.clean - 10'(fas.clean && !fas_next.clean) - 10'(nfas.clean && !nfas_next.clean);
    facts.qualified = full && facts.fas_ok && fas.run[1];
    facts.confirmed = full && facts.fas_ok && fas.clean && fas.run == 2'd3;

    // Count and sum of the completed clean phases, so that the last one left is known at the bit
    // where every other clean phase has failed.
    fas_phase = state.phase[8:0];
    nfas_phase = fas_phase ^ 9'h100;
    fas_done = fas.clean && fas.run == 2'd3;
    fas_next_done = fas_next.clean && fas_next.run == 2'd3;
    nfas_done = nfas.clean && nfas.run == 2'd3;
    nfas_next_done = nfas_next.clean && nfas_next.run == 2'd3;
    facts.completed = state.completed + 10'(fas_next_done && !fas_done) - 10'(fas_done && !fas_next_done)
                                      + 10'(nfas_next_done && !nfas_done) - 10'(nfas_done && !nfas_next_done);
    facts.completed_sum = state.completed_sum + (fas_next_done && !fas_done ? fas_phase : 9'd0)
                                              - (fas_done && !fas_next_done ? fas_phase : 9'd0)
                                              + (nfas_next_done && !nfas_done ? nfas_phase : 9'd0)
                                              - (nfas_done && !nfas_next_done ? nfas_phase : 9'd0);

    // CRC BLOCKS
    c_index = ds1 ? state.frame[4:2] : {1'b0, state.frame[2:1]};
    crc_last = state.crc_last;
    mismatch = line_bit != crc_last[(ds1 ? 3'd5 : 3'd3) - c_index];
    facts.crc_bad = c_index == 0 ? mismatch : state.crc_bad || mismatch;
    facts.c_last = c_index == (ds1 ? 3'd5 : 3'd3);
    facts.crc = ds1 ? crc_step(state.crc, line_bit || facts.first_bit, 1'b1)
                    : crc_step(state.crc, line_bit && !(facts.first_bit && !state.frame[0]), 1'b0);
    facts.block_end = frame_end && (ds1 ? state.frame == 5'd23 : state.frame[2:0] == 3'd7);
    facts.block_errors = state.block_errors + 10'(facts.crc_bad);
    facts.loss_errors = facts.block_errors == MF_LOSS_ERRORS;
    facts.blocks = state.blocks + 10'd1;
    facts.blocks_wrap = facts.blocks == MF_LOSS_BLOCKS;

    // DS1 F BITS
    if (multiframe_mode) begin
      facts.f_check = facts.first_bit && state.frame[1:0] == 2'd3;
      expected = FPS_WORD[3'd5 - state.frame[4:2]];
      facts.c_bit = facts.first_bit && state.frame[1:0] == 2'd1;
    end else begin
      facts.f_check = facts.first_bit && !state.frame[0];
      expected = SF_WORD[4'd11 - state.frame[3:0]];
    end
    facts.frame_error = facts.f_check && line_bit != expected;
    facts.history = {state.hits[2:0], facts.frame_error};
    error_history = facts.history;
    facts.f_loss = facts.f_check &&
                   3'(error_history[0]) + 3'(error_history[1]) + 3'(error_history[2]) + 3'(error_history[3]) >= 3'd2;

    // YELLOW
    facts.window = {state.shift[14:0], line_bit};
    facts.filled = state.rai ? 12'd16 : state.rai_absent + 12'(state.rai_absent != 12'd16);
    if (multiframe_mode) begin
      facts.yellow_step = facts.first_bit && !state.frame[0];
      facts.yellow_ok = facts.filled == 12'd16 && yellow_window(facts.window);
    end else begin
      facts.yellow_step = slot_bit2;
      facts.yellow_ok = !line_bit;
    end
    yellow_run = facts.yellow_ok ? facts.rai_run : 8'd0;
    facts.present = yellow_run >= (multiframe_mode ? ESF_YELLOW_RUN : SF_YELLOW_RUN);
    facts.absent = state.rai_absent + 12'd1;
    facts.absent_end = facts.absent == (multiframe_mode ? ESF_YELLOW_CLEAR : SF_YELLOW_CLEAR);
  end

endmodule
