// Ethernet frames for the testbenches: a tagged frame generator, the FCS and a scoreboard.
package eth_traffic;

  typedef byte unsigned bytes_t[$];

  // CLASSIFICATION
  typedef enum int {KIND_DEFAULT, KIND_VLAN, KIND_IPV4, KIND_IPV6} kind_t;

  function automatic logic [31:0] crc_step(logic [31:0] crc, byte unsigned data);
    for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  function automatic logic [31:0] fcs_of(bytes_t frame, int length);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) crc = crc_step(crc, frame[i]);
    return ~crc;
  endfunction

  // The FCS goes out least significant byte first.
  function automatic void append_fcs(ref bytes_t frame);
    logic [31:0] fcs = fcs_of(frame, frame.size());
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic bit fcs_good(bytes_t frame);
    logic [31:0] crc = 32'hFFFFFFFF;
    if (frame.size() < 4) return 0;
    foreach (frame[i]) crc = crc_step(crc, frame[i]);
    return crc == 32'hDEBB20E3;
  endfunction

  // Class maps as the host registers hold them, reset to the specification's defaults
  class class_maps;
    logic [2:0] pcp [8];
    logic [2:0] dscp [64];
    logic [2:0] default_class [2];

    function new();
      foreach (pcp[p]) pcp[p] = 3'(p);
      foreach (dscp[d]) dscp[d] = 3'(d / 8);
      default_class = '{3'd0, 3'd0};
    endfunction

    function logic [23:0] pcp_bits();
      logic [23:0] value;
      foreach (pcp[p]) value[3*p +: 3] = pcp[p];
      return value;
    endfunction

    function logic [191:0] dscp_bits();
      logic [191:0] value;
      foreach (dscp[d]) value[3*d +: 3] = dscp[d];
      return value;
    endfunction

    // Class of a frame from bytes 12 to 15
    function int class_of(bytes_t frame, int port);
      logic [15:0] type_field = {frame[12], frame[13]};
      if (type_field == 16'h8100) return pcp[frame[14][7:5]];
      if (type_field == 16'h0800) return dscp[frame[15][7:2]];
      if (type_field == 16'h86DD) return dscp[{frame[14][3:0], frame[15][7:6]}];
      return default_class[port];
    endfunction
  endclass

  // GENERATOR
  // A frame carries a tag from byte 20: 0xA5, port, class, kind, then a 32-bit serial
  // number, so the scoreboard can name every frame it sees. The rest is a pattern of the
  // serial number. Length counts destination address to FCS.
  localparam int TAG_AT = 20;

  function automatic bytes_t make_frame(int port, kind_t kind, int code, int serial, int length,
                                        bit bad_fcs = 0);
    bytes_t frame;
    int body = length - 4;
    logic [31:0] state = 32'(serial) * 32'h9E3779B9 + 32'(port);
    for (int i = 0; i < 6; i++) frame.push_back(i == 0 ? 8'h02 : 8'(port * 16 + i));
    for (int i = 0; i < 6; i++) frame.push_back(i == 0 ? 8'h02 : 8'(8'h40 + i));
    case (kind)
      KIND_VLAN: begin
        frame.push_back(8'h81); frame.push_back(8'h00);
        frame.push_back({3'(code), 5'h01}); frame.push_back(8'h23);
      end
      KIND_IPV4: begin
        frame.push_back(8'h08); frame.push_back(8'h00);
        frame.push_back(8'h45); frame.push_back({6'(code), 2'b01});
      end
      KIND_IPV6: begin
        frame.push_back(8'h86); frame.push_back(8'hDD);
        frame.push_back({4'h6, 4'(code >> 2)}); frame.push_back({2'(code), 6'h15});
      end
      default: begin
        frame.push_back(8'h88); frame.push_back(8'hB5);
        frame.push_back(8'h00); frame.push_back(8'h00);
      end
    endcase
    while (frame.size() < body) begin
      state = state * 32'd1664525 + 32'd1013904223;
      frame.push_back(state[31:24]);
    end
    while (frame.size() > body && body >= 0) void'(frame.pop_back());
    if (body >= TAG_AT + 8) begin
      frame[TAG_AT] = 8'hA5;
      frame[TAG_AT + 1] = 8'(port);
      frame[TAG_AT + 2] = 8'(code);
      frame[TAG_AT + 3] = 8'(kind);
      for (int i = 0; i < 4; i++) frame[TAG_AT + 4 + i] = 8'(serial >> (24 - 8 * i));
    end
    if (body >= 0) append_fcs(frame);
    else while (frame.size() > length) void'(frame.pop_back());
    if (bad_fcs) frame[frame.size() - 1] ^= 8'h5A;
    return frame;
  endfunction

  function automatic int tag_sequence(bytes_t frame);
    if (frame.size() < TAG_AT + 8 || frame[TAG_AT] != 8'hA5) return -1;
    return {frame[TAG_AT + 4], frame[TAG_AT + 5], frame[TAG_AT + 6], frame[TAG_AT + 7]};
  endfunction

  function automatic string describe(bytes_t frame);
    return $sformatf("%0d bytes, serial %0d", frame.size(), tag_sequence(frame));
  endfunction

  // SCOREBOARD
  // Expected frames wait per port and class. A delivered frame must be the oldest of its
  // queue, or a later one when frames before it may be lost (lossy), bit for bit.
  class scoreboard;
    string name;
    bytes_t expected [2][8][$];
    bit lossy [2][8];
    longint delivered [2][8];
    longint skipped [2][8];
    int errors = 0;
    int shown = 0;
    bit verbose = 0;                   // name every frame skipped as lost

    function new(string name);
      this.name = name;
    endfunction

    function void fail(string what);
      errors++;
      if (shown++ < 10) $display("FAIL %s: %s at %0.3f us", name, what, $realtime / 1000.0);
    endfunction

    function void expect_frame(int port, int class_number, bytes_t frame);
      expected[port][class_number].push_back(frame);
    endfunction

    function int pending(int port, int class_number);
      return expected[port][class_number].size();
    endfunction

    function int pending_all();
      int sum = 0;
      foreach (expected[p, c]) sum += expected[p][c].size();
      return sum;
    endfunction

    function void deliver(int port, int class_number, bytes_t frame);
      int serial = tag_sequence(frame);
      int index = -1;
      foreach (expected[port][class_number][i])
        if (expected[port][class_number][i] == frame) begin
          index = i;
          break;
        end
        else if (!lossy[port][class_number]) break;
      if (index < 0) begin
        fail($sformatf("port %0d class %0d delivered an unexpected or out-of-order frame (%s), %0d waiting",
                       port, class_number, describe(frame), expected[port][class_number].size()));
        return;
      end
      skipped[port][class_number] += index;
      if (verbose)
        for (int i = 0; i < index; i++)
          $display("%s: port %0d class %0d lost %s at %0.3f us", name, port, class_number,
                   describe(expected[port][class_number][i]), $realtime / 1000.0);
      repeat (index + 1) void'(expected[port][class_number].pop_front());
      delivered[port][class_number]++;
    endfunction

    function void drop_all(int port, int class_number);
      skipped[port][class_number] += expected[port][class_number].size();
      expected[port][class_number].delete();
    endfunction
  endclass

endpackage
