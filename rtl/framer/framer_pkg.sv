// State layout, line constants and framing pattern tables of the framer bank.
/* verilator lint_off UNUSEDPARAM */
package framer_pkg;

  // MONITOR SLOTS
  // Slots 0 to 15 watch the line inputs and slots 16 to 31 the egress streams of the same circuits.
  localparam int SLOTS = 32;

  // ALIGNMENT STATES
  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] CONFIRM = 2'd1;          // ESF candidate waits for two CRC-6 checks
  localparam logic [1:0] ALIGNED = 2'd3;

  localparam logic [1:0] MF_HUNT = 2'd0;
  localparam logic [1:0] MF_CANDIDATE = 2'd1;
  localparam logic [1:0] MF_ALIGNED = 2'd2;

  // E1
  localparam logic [6:0] FAS_WORD = 7'b0011011;
  localparam logic [5:0] MFAS_WORD = 6'b001011;
  localparam logic [9:0] MF_LOSS_ERRORS = 10'd915;
  localparam logic [9:0] MF_LOSS_BLOCKS = 10'd1000;
  localparam logic [9:0] E1_PHASES = 10'd512;     // candidate FAS positions of a search
  localparam logic [4:0] E1_SEARCH_LIMIT = 5'd31; // double frames before any completed clean phase is taken

  // DS1
  localparam logic [5:0] FPS_WORD = 6'b001011;    // frames 4 to 24, first bit in bit 5
  localparam logic [11:0] SF_WORD = 12'b100011011100; // F bits of frames 1 to 12, first bit in bit 11
  localparam logic [9:0] ESF_SPACING = 10'd772;
  localparam logic [9:0] SF_SPACING = 10'd193;
  localparam logic [4:0] ESF_HUNT_BITS = 5'd12;
  localparam logic [4:0] SF_HUNT_BITS = 5'd24;
  localparam logic [7:0] ESF_YELLOW_RUN = 8'd241;  // windows of 16 link bits in a row, 256 bits
  localparam logic [11:0] ESF_YELLOW_CLEAR = 12'd4000; // link bits in 1 s
  localparam logic [7:0] SF_YELLOW_RUN = 8'd255;
  localparam logic [11:0] SF_YELLOW_CLEAR = 12'd255;

  // COUNTER OFFSETS
  localparam logic [2:0] COUNT_FRAMING = 3'd3;
  localparam logic [2:0] COUNT_BLOCK = 3'd4;
  localparam logic [2:0] COUNT_FAR_END = 3'd5;
  localparam logic [2:0] COUNT_LINE_SECOND = 3'd6;
  localparam logic [2:0] COUNT_EGRESS_SECOND = 3'd7;

  // STATUS BITS
  localparam int STATUS_LOS = 0;
  localparam int STATUS_LOF = 1;
  localparam int STATUS_AIS = 2;
  localparam int STATUS_RAI = 3;
  localparam int STATUS_MULTIFRAME = 4;

  typedef struct packed {
    // frame alignment
    logic [1:0]  align;
    logic [9:0]  position;                  // next bit in the frame, or bits to the next DS1 candidate
    logic [4:0]  frame;
    logic [15:0] shift;                     // E1 last seven bits, DS1 candidate bits, ESF data link
    logic [4:0]  hits;                      // FAS errors in a row, F-bit error history
    logic        armed;                     // egress monitor aligned since its restart

    // frame search
    logic [9:0]  phase;                     // bit count, modulo 512 (E1) or the F-bit spacing (DS1)
    logic        first_pass;                // DS1 table entries still hold an earlier search
    logic [9:0]  candidate;                 // phase of the ESF candidate in confirmation
    logic [9:0]  rejected;                  // phase of the last candidate that failed its CRC-6
    logic        crc_matched;               // the candidate passed one CRC-6 check
    logic        erase;                     // clear the rejected candidate's table entry
    logic [9:0]  clean;                     // E1 phases that matched every FAS word and NFAS bit 2
    logic [9:0]  completed;                 // clean phases that have passed FAS, NFAS and FAS
    logic [8:0]  completed_sum;             // sum of their phases, modulo 512
    logic [4:0]  double_frames;             // E1 double frames of the search, up to the limit

    // CRC multiframe
    logic [1:0]  multiframe;
    logic [5:0]  mfas;
    logic [5:0]  crc;
    logic [5:0]  crc_last;
    logic        crc_bad;
    logic        block_started;
    logic        block_valid;
    logic [9:0]  blocks;
    logic [9:0]  block_errors;

    // remote alarm
    logic        rai;
    logic [7:0]  rai_run;
    logic [11:0] rai_absent;

    // AIS
    logic        ais;
    logic [11:0] ais_bits;
    logic [1:0]  ais_zeros;
    logic        ais_low;

    // LOS by zeros
    logic        zero_los;
    logic [7:0]  zero_run;
    logic [5:0]  ones;

    // counter increments not yet sent
    logic [3:0]  framing_errors;
    logic [3:0]  block_errors_due;
    logic [3:0]  far_end_errors;
    logic        second_due;
    logic        alarm_seen;
  } monitor_t;

  localparam int MONITOR_BITS = $bits(monitor_t);

  // E1 search table, per phase of the double frame
  typedef struct packed {
    logic        clean;                     // every FAS word and NFAS bit 2 of the search matched
    logic [1:0]  run;                       // FAS, NFAS and FAS in a row: 1, 2, 3
  } phase_t;

  localparam phase_t FRESH_PHASE = {1'b1, 2'd0};   // clean, run

  // Compares and increments of one visit, taken a cycle ahead of the update
  typedef struct packed {
    logic        active;                    // the bit reaches the detectors
    logic        run_full;                  // zero run or clearing window reaches its length
    logic        window_idle;
    logic        ones_enough;
    logic [7:0]  zero_run;
    logic [5:0]  ones;

    logic [1:0]  ais_zeros;
    logic        ais_window_end;
    logic [11:0] ais_bits;

    logic        first_bit;                 // F bit, or bit 1 of time slot 0
    logic        third_bit;
    logic        fas_bit;                   // last bit of FAS
    logic [9:0]  position;
    logic [4:0]  frame;
    logic [9:0]  phase;
    logic        phase_wrap;
    logic        erase_here;

    logic [9:0]  clean;
    logic        qualified;                 // the FAS phase passed FAS, NFAS and FAS
    logic        confirmed;                 // a completed clean phase passed its FAS word again
    logic [9:0]  completed;
    logic [8:0]  completed_sum;
    logic [4:0]  double_frames;

    logic        fas_ok;
    logic        fas_loss;
    logic        mfas_ok;
    logic        frame11;
    logic        e_frame;
    logic        rai_same;
    logic        rai_fourth;
    logic [7:0]  rai_run;                   // plus one, saturating

    logic [5:0]  crc;
    logic        crc_bad;
    logic        c_last;
    logic        block_end;
    logic        blocks_wrap;
    logic        loss_errors;
    logic [9:0]  blocks;
    logic [9:0]  block_errors;
    logic [4:0]  hits;

    logic        f_check;
    logic        frame_error;
    logic [3:0]  history;
    logic        f_loss;
    logic        c_bit;

    logic        yellow_step;
    logic        yellow_ok;
    logic        present;
    logic        absent_end;
    logic [11:0] filled;
    logic [11:0] absent;
    logic [15:0] window;
  } facts_t;

  // PATTERN TABLES
  // A DS1 candidate is judged on the last k+1 of its bits, where any k of them already fix the phase.

  // Last four ESF or five SF candidate bits: {a phase of the pattern, frame of the last bit}
  function automatic logic [5:0] candidate_phase(input logic [4:0] gram, input logic esf);
    logic [5:0] result;
    logic [4:0] expected;
    result = '0;
    for (int j = 0; j < 12; j++) begin
      expected = '0;
      if (esf && j < 6) begin
        for (int i = 0; i < 4; i++) expected[3 - i] = FPS_WORD[5 - ((j + i) % 6)];
        if (gram[3:0] == expected[3:0]) result = {1'b1, 5'(4 * ((j + 3) % 6) + 3)};
      end else if (!esf) begin
        for (int i = 0; i < 5; i++) expected[4 - i] = SF_WORD[11 - ((j + i) % 12)];
        if (gram == expected) result = {1'b1, 5'((j + 4) % 12)};
      end
    end
    return result;
  endfunction

  // ESF yellow: sixteen link bits that are a rotation of 11111111 00000000.
  function automatic logic yellow_window(input logic [15:0] window);
    logic match;
    match = 1'b0;
    for (int r = 0; r < 16; r++)
      if (window == 16'((32'hFF00FF00 >> r) & 32'hFFFF)) match = 1'b1;
    return match;
  endfunction

  // CRC-4 and CRC-6, remainder of the block times x^k, first coefficient in the top bit
  function automatic logic [5:0] crc_step(input logic [5:0] crc, input logic data, input logic ds1);
    logic [5:0] next;
    if (ds1) begin
      next = {crc[4:0], 1'b0};
      if (crc[5] ^ data) next = next ^ 6'b000011;
    end else begin
      next = {2'b00, crc[2:0], 1'b0};
      if (crc[3] ^ data) next = next ^ 6'b000011;
    end
    return next;
  endfunction

endpackage
