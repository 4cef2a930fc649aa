// Constants, codes and checksums of the testbench, kept apart from the RTL's own package.
package tb_pkg;

  // PROFILE LADDER
  localparam int PROFILES = 8;
  localparam int PAYLOAD_BYTES [PROFILES] = '{7808, 6248, 4684, 3904, 3124, 2340, 1560, 780};
  localparam real RATE_MBPS [PROFILES] = '{500.0, 400.0, 300.0, 250.0, 200.0, 150.0, 100.0, 50.0};
  localparam int HEADER_BYTES = 16;
  localparam int CONTAINER_BYTES = 36;
  localparam int CIRCUITS = 16;
  localparam int NOM_E1 = 256;
  localparam int NOM_DS1 = 193;
  localparam real FRAME_NS = 125000.0;
  localparam real CORE_HZ = 75.0e6;
  localparam int FRAME_CYCLES = 9375;

  // Bytes a radio frame may hold at a profile when the sender's reference runs 100 ppm fast.
  function automatic int radio_capacity(int profile);
    return $rtoi(RATE_MBPS[profile] * 1.0e6 * 125.0e-6 / 8.0 * (1.0 - 100.0e-6));
  endfunction

  function automatic int profile_of_length(int bytes);
    for (int p = 0; p < PROFILES; p++)
      if (PAYLOAD_BYTES[p] == bytes) return p;
    return -1;
  endfunction

  function automatic int nominal_bits(bit mode);
    return mode ? NOM_DS1 : NOM_E1;
  endfunction

  // CHECKSUMS
  // Bitwise CRC, most significant bit first, for a register of WIDTH bits.
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data, logic [15:0] polynomial, int width);
    for (int i = 7; i >= 0; i--) begin
      logic feedback = crc[width - 1] ^ data[i];
      crc = (crc << 1) & ((16'h1 << width) - 1);
      if (feedback) crc ^= polynomial;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    return crc_byte(crc, data, 16'h1021, 16);
  endfunction

  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    return 8'(crc_byte({8'h00, crc}, data, 16'h0007, 8));
  endfunction

  typedef logic [7:0] byte_queue_t [$];

  function automatic logic [15:0] crc16_bytes(const ref byte_queue_t bytes, int first, int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = first; i < first + count; i++) crc = crc16_byte(crc, bytes[i]);
    return crc;
  endfunction

  // PRBS
  // x^23 + x^18 + 1, long enough that 64 bits place a sink against its source's history.
  function automatic logic [22:0] prbs23_next(logic [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  // LINK CODES
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K28_0 = 8'h1C;

  localparam logic [7:0] MSG_ACK = 8'h01;
  localparam logic [7:0] MSG_REQUEST = 8'h02;
  localparam logic [7:0] MSG_CONFIRM = 8'h03;
  localparam logic [7:0] MSG_ACCEPT = 8'h04;
  localparam logic [7:0] MSG_REJECT = 8'h05;
  localparam logic [7:0] MSG_CANCEL = 8'h06;
  localparam logic [7:0] MSG_LINK = 8'h07;

  // 8B/10B
  // A code word is held as bits abcdei fghj in [9:0], bit a in [9], and a goes first on the line.
  // Sub-block codes are the ones listed for a running disparity of minus; the plus code is the
  // complement wherever the sub-block is unbalanced, for D.07 and D.x.3, and for every
  // control 4b sub-block.
  localparam logic [5:0] CODE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [5:0] CODE6_K28 = 6'b001111;
  localparam logic [3:0] CODE4_D [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] CODE4_K [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
  localparam logic [3:0] CODE4_A7 = 4'b0111;

  function automatic int ones(logic [9:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += value[i];
    return count;
  endfunction

  function automatic bit valid_control(logic [7:0] value);
    return value[4:0] == 5'd28 || value inside {8'hF7, 8'hFB, 8'hFD, 8'hFE};
  endfunction

  // Returns {running disparity after, code}; disparity 1 is plus.
  function automatic logic [10:0] encode(logic [7:0] value, bit control, bit disparity);
    logic [5:0] six;
    logic [3:0] four;
    int x = value[4:0];
    int y = value[7:5];
    six = (control && x == 28) ? CODE6_K28 : CODE6[x];
    if (ones(six, 6) != 3 || six == 6'b111000) begin
      if (disparity) six = ~six;
      if (ones(six, 6) != 3) disparity = ~disparity;
    end
    if (control) four = CODE4_K[y];
    else if (y == 7 && ((!disparity && (x == 17 || x == 18 || x == 20)) ||
                        (disparity && (x == 11 || x == 13 || x == 14)))) four = CODE4_A7;
    else four = CODE4_D[y];
    if (control || ones(four, 4) != 2 || four == 4'b1100) begin
      if (disparity) four = ~four;
      if (ones(four, 4) != 2) disparity = ~disparity;
    end
    return {disparity, six, four};
  endfunction

  // Decode table, one entry per code word
  typedef struct packed {
    bit at_minus;
    bit at_plus;
    bit control;
    logic [7:0] value;
  } decode_entry_t;

  decode_entry_t decode_table [1024];
  bit decode_table_built = 0;

  function automatic void build_decode_table();
    if (decode_table_built) return;
    for (int i = 0; i < 1024; i++) decode_table[i] = '0;
    for (int control = 0; control < 2; control++)
      for (int v = 0; v < 256; v++) begin
        if (control && !valid_control(8'(v))) continue;
        for (int rd = 0; rd < 2; rd++) begin
          logic [10:0] result = encode(8'(v), control[0], rd[0]);
          decode_entry_t entry = decode_table[result[9:0]];
          entry.control = control[0];
          entry.value = 8'(v);
          if (rd == 0) entry.at_minus = 1; else entry.at_plus = 1;
          decode_table[result[9:0]] = entry;
        end
      end
    decode_table_built = 1;
  endfunction

  typedef struct packed {
    bit code_error;
    bit disparity_error;
    bit control;
    logic [7:0] value;
    bit disparity;
  } decoded_t;

  // A code word that is illegal at the running disparity counts as a disparity error, and the
  // disparity still follows the word, as a hardware decoder would.
  function automatic decoded_t decode(logic [9:0] code, bit disparity);
    decoded_t result;
    decode_entry_t entry;
    int balance;
    build_decode_table();
    entry = decode_table[code];
    result = '0;
    result.control = entry.control;
    result.value = entry.value;
    if (!entry.at_minus && !entry.at_plus) result.code_error = 1;
    else if (disparity ? !entry.at_plus : !entry.at_minus) result.disparity_error = 1;
    balance = ones(code, 10);
    result.disparity = balance > 5 ? 1'b1 : balance < 5 ? 1'b0 : disparity;
    return result;
  endfunction

  // COLUMNS
  typedef struct packed {
    logic [3:0] control;
    logic [31:0] data;
  } column_t;

  function automatic column_t k_column(logic [7:0] code);
    return '{control: 4'hF, data: {4{code}}};
  endfunction

  function automatic column_t d_column(logic [31:0] data);
    return '{control: 4'h0, data: data};
  endfunction

  // FRAMES AND CONTROL WORDS
  class tb_frame;
    logic [7:0] bytes [$];
    real start_ns;
    real end_ns;
    real release_ns;
    bit errored;

    function automatic logic [31:0] field32(int first);
      return {bytes[first], bytes[first + 1], bytes[first + 2], bytes[first + 3]};
    endfunction

    function automatic bit header_good();
      logic [15:0] crc = 16'hFFFF;
      if (bytes.size() < HEADER_BYTES) return 0;
      for (int i = 0; i < 14; i++) crc = crc16_byte(crc, bytes[i]);
      return crc == {bytes[14], bytes[15]};
    endfunction
  endclass

  typedef logic [7:0] word_bytes_t [8];

  function automatic logic [63:0] control_word(logic [7:0] number, logic [7:0] kind, logic [39:0] argument);
    logic [55:0] body = {number, kind, argument};
    logic [7:0] crc = 8'h00;
    for (int i = 6; i >= 0; i--) crc = crc8_byte(crc, body[8 * i +: 8]);
    return {body, crc};
  endfunction

  function automatic bit control_word_good(logic [63:0] word);
    logic [7:0] crc = 8'h00;
    for (int i = 7; i >= 1; i--) crc = crc8_byte(crc, word[8 * i +: 8]);
    return crc == word[7:0];
  endfunction

endpackage
