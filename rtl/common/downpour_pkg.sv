// Constants, checksums and 8b/10b sub-block tables shared by every unit.
/* verilator lint_off UNUSEDPARAM */
package downpour_pkg;

  // TIME BASE
  localparam int CORE_HZ = 75_000_000;
  localparam int FRAME_CYCLES = 9375;

  // RADIO FRAME
  localparam int PROFILES = 8;
  localparam int HEADER_BYTES = 16;
  localparam int CIRCUITS = 16;
  localparam int CONTAINER_BYTES = 36;
  localparam int LIST_ENTRIES = 512;
  localparam int OWNER_ETHERNET = 16;
  localparam int OWNER_END = 31;
  localparam logic [31:0] GFP_IDLE = 32'hB6AB31E0;

  function automatic logic [12:0] profile_bytes(input logic [3:0] profile);
    case (profile)
      4'd0:    return 13'd7808;
      4'd1:    return 13'd6248;
      4'd2:    return 13'd4684;
      4'd3:    return 13'd3904;
      4'd4:    return 13'd3124;
      4'd5:    return 13'd2340;
      4'd6:    return 13'd1560;
      4'd7:    return 13'd780;
      default: return 13'd0;
    endcase
  endfunction

  // CIRCUIT CONSTANTS
  // Mode 0 is E1 and mode 1 is DS1.
  localparam int NOM_E1 = 256;
  localparam int NOM_DS1 = 193;
  localparam logic [31:0] F_NOM_E1 = 32'd117_281_240;
  localparam logic [31:0] F_NOM_DS1 = 32'd88_419_060;
  localparam int V_E1 = 6144;
  localparam int V_DS1 = 4632;

  function automatic logic [8:0] nom_bits(input logic mode);
    return mode ? 9'(NOM_DS1) : 9'(NOM_E1);
  endfunction

  function automatic logic [31:0] f_nom(input logic mode);
    return mode ? F_NOM_DS1 : F_NOM_E1;
  endfunction

  function automatic logic [12:0] target_fill(input logic mode);
    return mode ? 13'(V_DS1) : 13'(V_E1);
  endfunction

  // CHECKSUMS
  // CRC-16 CCITT (0x1021) and CRC-8 (0x07), most significant bit first, no reflection.
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [7:0] CRC8_INIT = 8'h00;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 3; i >= 0; i--) next = crc16_byte(next, data[8 * i +: 8]);
    return next;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = {next[6:0], 1'b0} ^ ((next[7] ^ data[i]) ? 8'h07 : 8'h00);
    return next;
  endfunction

  // CRC-8 of the seven leading bytes of a control word, byte 0 in bits 55:48.
  function automatic logic [7:0] crc8_control(input logic [55:0] body);
    logic [7:0] next;
    next = CRC8_INIT;
    for (int i = 6; i >= 0; i--) next = crc8_byte(next, body[8 * i +: 8]);
    return next;
  endfunction

  // LINK CODES
  localparam logic [7:0] K28_5 = 8'hBC;     // idle and comma
  localparam logic [7:0] K27_7 = 8'hFB;     // start of frame
  localparam logic [7:0] K29_7 = 8'hFD;     // end of frame
  localparam logic [7:0] K28_0 = 8'h1C;     // control word
  localparam logic [7:0] K30_7 = 8'hFE;     // transmit underrun inside a frame

  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS = 10'b1100000101;

  // CONTROL MESSAGES
  localparam logic [7:0] MSG_ACK = 8'h01;
  localparam logic [7:0] MSG_REQUEST = 8'h02;
  localparam logic [7:0] MSG_CONFIRM = 8'h03;
  localparam logic [7:0] MSG_ACCEPT = 8'h04;
  localparam logic [7:0] MSG_REJECT = 8'h05;
  localparam logic [7:0] MSG_CANCEL = 8'h06;
  localparam logic [7:0] MSG_LINK = 8'h07;
  localparam int CTL_REPEAT_CYCLES = 600;

  // 8B/10B SUB-BLOCKS
  // Codes are abcdei and fghj with bit a highest, as sent at a running disparity of minus.
  function automatic logic [5:0] code6_minus(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4_minus(input logic [2:0] y);
    case (y)
      3'd0:    return 4'b1011;
      3'd1:    return 4'b1001;
      3'd2:    return 4'b0101;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return 4'b1010;
      3'd6:    return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  // Control codes use these 4b blocks after the 001111 of K28 and are complemented whole at plus.
  function automatic logic [3:0] code4_control(input logic [2:0] y);
    case (y)
      3'd0:    return 4'b0100;
      3'd1:    return 4'b1001;
      3'd2:    return 4'b0101;
      3'd3:    return 4'b0011;
      3'd4:    return 4'b0010;
      3'd5:    return 4'b1010;
      3'd6:    return 4'b0110;
      default: return 4'b1000;
    endcase
  endfunction

  localparam logic [5:0] CODE6_K28 = 6'b001111;
  localparam logic [3:0] CODE4_ALT7 = 4'b0111;

  function automatic logic balanced6(input logic [5:0] code);
    return $countones(code) == 3;
  endfunction

  function automatic logic balanced4(input logic [3:0] code);
    return $countones(code) == 2;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
