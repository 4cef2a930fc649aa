// Types, register addresses and checks shared by the host unit testbenches.
package host_tb_pkg;

  // CONTROL WORD TYPES
  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] REQUEST = 8'h02;
  localparam logic [7:0] CONFIRM = 8'h03;
  localparam logic [7:0] ACCEPT = 8'h04;
  localparam logic [7:0] REJECT = 8'h05;
  localparam logic [7:0] CANCEL = 8'h06;

  // HANDSHAKE FIGURES
  localparam int LEAD = 32;
  localparam int MIN_ANNOUNCE = 16;
  localparam int ACK_HEADERS = 32;
  localparam int HOLD_FRAMES = 64;
  localparam int PROFILES = 8;

  // REGISTERS
  localparam logic [14:0] ID = 15'h0000;
  localparam logic [14:0] VERSION = 15'h0001;
  localparam logic [14:0] SCRATCH = 15'h0002;
  localparam logic [14:0] DOMAIN_RESET = 15'h0003;
  localparam logic [14:0] INT_STATUS = 15'h0004;
  localparam logic [14:0] INT_ENABLE = 15'h0005;
  localparam logic [14:0] SNAPSHOT = 15'h0006;
  localparam logic [14:0] SECONDS = 15'h0007;
  localparam logic [14:0] PROFILE_STATUS = 15'h0010;
  localparam logic [14:0] PROFILE_FORCE = 15'h0011;
  localparam logic [14:0] FRAME_COUNT = 15'h0012;
  localparam logic [14:0] STEPS = 15'h0013;
  localparam logic [14:0] LIST_CONTROL = 15'h0020;
  localparam logic [14:0] LIST_STATE = 15'h0021;
  localparam logic [14:0] LIST_CHECK = 15'h0022;
  localparam logic [14:0] LIST_CRC = 15'h0028;
  localparam logic [14:0] PROFILE_BYTES = 15'h0040;
  localparam logic [14:0] CIRCUIT_CONFIG = 15'h0100;
  localparam logic [14:0] CIRCUIT_STATUS = 15'h0120;
  localparam logic [14:0] CIRCUIT_FREQ = 15'h0140;
  localparam logic [14:0] CIRCUIT_ERROR = 15'h0160;
  localparam logic [14:0] PORT_CONFIG = 15'h0400;
  localparam logic [14:0] CLASS_THRESHOLD = 15'h0410;
  localparam logic [14:0] RUN_ENTRY = 15'h4000;

  // INT_STATUS BITS
  localparam int INT_ALARM = 0;
  localparam int INT_STEP = 1;
  localparam int INT_REFUSED = 2;
  localparam int INT_TABLE = 3;
  localparam int INT_MISMATCH = 4;
  localparam int INT_LINK = 5;
  localparam int INT_LOF = 6;
  localparam int INT_DROP = 7;

  // Header fields as the mapper samples them at a tick. The switch frame is kept whole for the
  // checks, and only its low half travels.
  typedef struct packed {
    logic [31:0] fc;
    logic [3:0]  cur;
    logic [3:0]  nxt;
    logic        ann;
    logic [31:0] sw;
    logic [3:0]  lidx;
    logic [15:0] lcrc;
    logic [9:0]  unu;
    logic [9:0]  uack;
    logic [9:0]  mism;
    logic        rdi;
    logic        link;
  } header_t;

  typedef struct {
    logic [7:0]  kind;
    logic [39:0] arg;
    longint      cycle;
    logic [31:0] frame;                     // frame of the next header when taken
  } word_t;

  // RESULT BOOKKEEPING
  string  test_name = "";
  longint cycle = 0;
  int     failures = 0;
  int     checks = 0;

  function automatic void fail(string what);
    $display("FAIL %s: cycle %0d: %s", test_name, cycle, what);
    failures++;
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) fail(what);
  endfunction

  function automatic void check_equal(logic [31:0] got, logic [31:0] expected, string what);
    checks++;
    if (got !== expected) fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, expected, got));
  endfunction

  function automatic string kind_name(logic [7:0] kind);
    case (kind)
      ACK:     return "ACK";
      REQUEST: return "REQUEST";
      CONFIRM: return "CONFIRM";
      ACCEPT:  return "ACCEPT";
      REJECT:  return "REJECT";
      CANCEL:  return "CANCEL";
      default: return $sformatf("type 0x%02h", kind);
    endcase
  endfunction

  function automatic string word_text(logic [7:0] kind, logic [39:0] arg);
    return $sformatf("%s(%0d, %0d)", kind_name(kind), arg[39:32], arg[31:0]);
  endfunction

  // PROFILE LADDER AND DEFAULT LISTS
  function automatic int ladder(int profile);
    int bytes [8] = '{7808, 6248, 4684, 3904, 3124, 2340, 1560, 780};
    return bytes[profile];
  endfunction

  // CRC-16 CCITT, initial value 0xFFFF, most significant bit first
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      logic feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_of_list(logic [17:0] entries [$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (entries[i]) begin
      crc = crc16(crc, {6'd0, entries[i][17:16]});
      crc = crc16(crc, entries[i][15:8]);
      crc = crc16(crc, entries[i][7:0]);
      if (entries[i][17:13] == 5'd31) break;
    end
    return crc;
  endfunction

  // The end entry's length field is not fixed by the specification. The default lists carry 0.
  function automatic void default_list(int profile, output logic [17:0] entries [$]);
    entries = {};
    for (int c = 0; c < 16; c++) entries.push_back({5'(c), 13'd36});
    entries.push_back({5'd16, 13'(ladder(profile) - 592)});
    entries.push_back({5'd31, 13'd0});
  endfunction

  // The same layout with circuits 0 and 1 swapped: valid, with another CRC.
  function automatic void swapped_list(int profile, output logic [17:0] entries [$]);
    default_list(profile, entries);
    entries[0] = {5'd1, 13'd36};
    entries[1] = {5'd0, 13'd36};
  endfunction

endpackage
