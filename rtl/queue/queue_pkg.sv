// Types and checksums shared by the queue manager and the GFP framers.
/* verilator lint_off UNUSEDPARAM */
package queue_pkg;

  // RINGS
  localparam int CLASSES = 8;
  localparam int SLOT_BITS = 11;                        // 2,048 slots a ring
  localparam int SLOTS_PER_MB = 512;                    // 2 KB slots

  typedef struct packed {
    logic [11:0] write;
    logic [11:0] commit;
    logic [11:0] read;
    logic [11:0] used;
  } ring_entry_t;

  typedef enum logic [1:0] {
    OP_COMMIT  = 2'd0,
    OP_RELEASE = 2'd1,
    OP_DEQUEUE = 2'd2,
    OP_ENQUEUE = 2'd3
  } operation_t;

  // DESCRIPTOR
  function automatic logic [8:0] frame_words(input logic [15:0] length);
    return 9'((length + 16'd3) >> 2);
  endfunction

  // GFP CORE HEADER
  localparam logic [31:0] CORE_HEADER_MASK = 32'hB6AB31E0;
  localparam int PLI_MIN = 64;
  localparam int PLI_MAX = 2000;

  // PLI_MIN to PLI_MAX as bit tests, which map to fewer LUTs than two carry chains.
  function automatic logic length_in_range(input logic [15:0] length);
    return length[15:11] == 5'd0 & length[10:6] != 5'd0 & length[10:5] != 6'h3F
         & ~(length[10:4] == 7'h7D & length[3:0] != 4'd0);
  endfunction

  function automatic logic [15:0] chec(input logic [15:0] pli);
    logic [15:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ pli[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic logic [31:0] core_header(input logic [15:0] pli);
    return {pli, chec(pli)} ^ CORE_HEADER_MASK;
  endfunction

  // ETHERNET FCS
  // Reflected CRC-32 without final inversion, so a frame with its FCS leaves FCS_RESIDUE.
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 3; i >= 0; i--) next = crc32_byte(next, data[8 * i +: 8]);
    return next;
  endfunction

  // Start values that reach all ones after 0 to 3 leading zero bytes, so a frame padded in
  // front to whole words gives the same remainder as the frame alone.
  function automatic logic [31:0] crc32_start(input logic [1:0] zeros);
    case (zeros)
      2'd1:    return 32'hF0958FD9;
      2'd2:    return 32'h9A1C9D90;
      2'd3:    return 32'hA32E2681;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

endpackage
