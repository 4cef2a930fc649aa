// Constants shared by the recovery channel units.
package recovery_pkg;

  // CIRCUIT CONSTANTS
  localparam int CIRCUITS = 16;
  localparam logic [31:0] FREQ_E1 = 32'd117_281_240;
  localparam logic [31:0] FREQ_DS1 = 32'd88_419_060;
  localparam logic [19:0] TARGET_E1 = 20'd6_144;
  localparam logic [19:0] TARGET_DS1 = 20'd4_632;

  // BUFFER GEOMETRY
  localparam int WORD_BITS = 18;
  localparam int BUFFER_WORDS = 4096;
  localparam int BUFFER_BITS = WORD_BITS * BUFFER_WORDS;
  localparam logic [19:0] COUNT_MODULUS = 20'(8 * BUFFER_BITS);   // M, counts wrap here

  // TIMELINE
  localparam logic [37:0] PERIOD_NOMINAL = 38'd9_375 << 24;
  localparam logic [31:0] ANCHOR_LEAD = 32'd89_063;

  // PASS RESULTS
  typedef enum logic [1:0] {
    KIND_FILTER = 2'd0,
    KIND_RECENTER = 2'd1,
    KIND_HOLD = 2'd2,
    KIND_DISABLED = 2'd3
  } pass_kind_t;

  typedef enum logic [2:0] {
    CODE_TRACKED = 3'd0,
    CODE_WINDOW = 3'd1,
    CODE_CLOSED = 3'd2,
    CODE_OUTLIER = 3'd3,
    CODE_EARLY = 3'd4,
    CODE_STALE = 3'd5,
    CODE_ANCHOR = 3'd6
  } track_code_t;

endpackage
