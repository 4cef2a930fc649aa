// Mapper and demapper back to back through a word-level channel with lost, damaged and cut frames.
module tb_mapper_demapper;
  import tb_pkg::*;

  localparam logic [15:0] MODE = 16'hF0F0;
  localparam logic [31:0] GFP_IDLE = 32'hB6AB31E0;
  localparam logic [9:0] UNU = 10'h3A5;          // bits 8 and 9 name no profile and must go out as 0
  localparam logic [9:0] UACK = 10'h15A;
  localparam logic [9:0] MISM = 10'h2C3;
  localparam real LATENCY_NS = 30_000.0;
  localparam int SCATTERED = 3;                  // profile whose list the host rewrites
  localparam logic [31:0] LONE_FRAME = 124;      // sent alone with a wrong FC and a good HCRC
  localparam logic [31:0] LONE_SHIFT = 3000;
  localparam logic [31:0] RESTART_FRAME = 128;   // first frame of the far end's new count
  localparam logic [31:0] RESTART_SHIFT = 32'h0001_0000;

  logic clk, rst = 1;
  tb_clock #(.FREQUENCY_HZ(75.0e6)) core_clock (.clk(clk));

  int failures = 0;
  function automatic void check(bit condition, string what);
    if (!condition) begin
      if (failures < 80) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
      failures++;
    end
  endfunction

  // LINE SOURCES
  logic [15:0] rclk, rdata;
  for (genvar c = 0; c < 16; c++) begin : line
    tb_line #(.CIRCUIT(c), .MODE(MODE[c]), .OFFSET_PPM(c % 2 ? -50.0 : 50.0), .SEED(23'h11 + 23'(c) * 23'h3A1))
      source (.rclk(rclk[c]), .rdata(rdata[c]), .tclk(1'b0), .tdata(1'b0));
  end

  // DESIGN
  logic        table_read, table_ready, host_write, host_write_ready, host_check;
  logic [3:0]  map_profile, demap_profile, host_profile;
  logic [8:0]  map_index, demap_index, host_index;
  logic [17:0] map_data, demap_data, host_entry;
  logic [7:0][12:0] payload_bytes;
  logic [7:0][15:0] list_crc;
  logic [7:0]  list_valid, list_checking;
  logic        frame_tick, ann = 0, rdi = 1, link_up = 0;
  logic [31:0] frame_count, switch_to = 0;
  logic [3:0]  cur_profile = 0, nxt_profile = 0;
  logic        tx_valid, tx_ready, tx_sof, tx_eof, eth_ready;
  logic [31:0] tx_data;
  logic        rx_valid = 0, rx_ready, rx_sof = 0, rx_eof = 0, start_seen = 0;
  logic [31:0] rx_data = 0, tick = 0;
  logic        wr_valid, frame_valid, switch_valid, land_valid, far_valid, far_ann, far_rdi, far_link, restart;
  logic [3:0]  wr_circuit, wr_count, far_cur, far_nxt, far_lidx;
  logic [7:0]  wr_data;
  logic [31:0] frame_number, frame_stamp, switch_frame, land_frame, far_fc;
  logic [15:0] far_sw, far_lcrc;
  logic [9:0]  far_unu, far_uack, far_mism;
  logic        eth_valid;
  logic [31:0] eth_data;
  logic [2:0]  eth_count;
  logic [15:0] hcrc_errors, length_mismatches, dropped_frames, container_errors, fill_events, error_words;
  logic [15:0] late_frames, skipped_frames, los, restarts;
  logic [15:0] container_error, fill_event;

  profile_table table_unit (
    .clk, .rst, .map_read(table_read), .map_profile, .map_index, .map_data,
    .demap_profile, .demap_index, .demap_data,
    .host_write, .host_write_ready, .host_profile, .host_index, .host_entry,
    .host_size_write(1'b0), .host_size(13'd0), .host_check,
    .ready(table_ready), .payload_bytes, .list_crc, .list_valid, .list_checking
  );

  mapper map (
    .clk, .rst, .rclk_pin(rclk), .rdata_pin(rdata), .mode(MODE), .los, .line_valid(), .line_bit(),
    .frame_tick, .frame_count, .cur_profile, .ann, .nxt_profile, .switch_frame(switch_to),
    .unu_mask(UNU), .uack_mask(UACK), .mism_mask(MISM), .rdi, .link_up,
    .table_read, .table_profile(map_profile), .table_index(map_index), .table_data(map_data),
    .table_ready, .payload_bytes, .list_crc,
    .eth_valid(1'b1), .eth_ready, .eth_data(GFP_IDLE),
    .tx_valid, .tx_ready, .tx_data, .tx_sof, .tx_eof, .late_frames, .skipped_frames
  );

  demapper demap (
    .clk, .rst, .mode(MODE),
    .rx_valid, .rx_ready, .rx_data, .rx_sof, .rx_eof, .rx_error(1'b0), .start_seen, .tick,
    .table_profile(demap_profile), .table_index(demap_index), .table_data(demap_data),
    .table_ready, .payload_bytes,
    .wr_valid, .wr_circuit, .wr_data, .wr_count,
    .frame_valid, .frame_number, .frame_stamp, .switch_valid, .switch_frame, .land_valid, .land_frame, .restart,
    .far_valid, .far_fc, .far_cur, .far_nxt, .far_ann, .far_sw, .far_lidx, .far_rdi, .far_link,
    .far_lcrc, .far_unu, .far_uack, .far_mism,
    .eth_valid, .eth_data, .eth_count,
    .hcrc_errors, .length_mismatches, .dropped_frames, .container_errors, .fill_events, .error_words, .restarts,
    .container_error, .fill_event
  );

  // Per-circuit pulses, counted to be held against the 16-bit counts.
  int container_pulses [16];
  int fill_pulses [16];

  always @(posedge clk)
    for (int c = 0; c < 16; c++) begin
      if (container_error[c]) container_pulses[c]++;
      if (fill_event[c]) fill_pulses[c]++;
    end

  always @(posedge clk) tick <= rst ? 0 : tick + 1;

  // RUN LISTS
  // The testbench keeps its own copy of every list and walks it to check both units.
  typedef logic [17:0] list_t [$];
  list_t lists [PROFILES];

  function automatic list_t default_list(int profile);
    list_t list;
    for (int c = 0; c < 16; c++) list.push_back({5'(c), 13'd36});
    list.push_back({5'd16, 13'(PAYLOAD_BYTES[profile] - 592)});
    list.push_back({5'd31, 13'd0});
    return list;
  endfunction

  // Every container in two runs of 10 and 26 bytes, the first halves in reverse circuit order
  // and each followed by a 13-byte Ethernet run, so no run starts on a word boundary.
  function automatic list_t scattered_list(int profile);
    list_t list;
    for (int c = 15; c >= 0; c--) begin
      list.push_back({5'(c), 13'd10});
      list.push_back({5'd16, 13'd13});
    end
    for (int c = 0; c < 16; c++) list.push_back({5'(c), 13'd26});
    list.push_back({5'd16, 13'(PAYLOAD_BYTES[profile] - 16 - 16 * 49)});
    list.push_back({5'd31, 13'd0});
    return list;
  endfunction

  function automatic logic [15:0] list_crc_of(list_t list);
    logic [15:0] crc = 16'hFFFF;
    foreach (list[i]) begin
      logic [23:0] entry = {6'd0, list[i]};
      for (int b = 2; b >= 0; b--) crc = crc16_byte(crc, entry[8 * b +: 8]);
    end
    return crc;
  endfunction

  // Owner and offset of every byte of a frame: owner 0 to 15 with the container offset,
  // 16 for Ethernet, 32 for the header.
  function automatic void layout(int profile, ref int owner [], ref int offset []);
    int position = HEADER_BYTES;
    int taken [17];
    owner = new[PAYLOAD_BYTES[profile]];
    offset = new[PAYLOAD_BYTES[profile]];
    for (int i = 0; i < HEADER_BYTES; i++) begin
      owner[i] = 32;
      offset[i] = i;
    end
    foreach (taken[i]) taken[i] = 0;
    foreach (lists[profile][e]) begin
      int who = lists[profile][e][17:13];
      if (who == 31) break;
      for (int k = 0; k < lists[profile][e][12:0]; k++) begin
        owner[position] = who;
        offset[position] = taken[who]++;
        position++;
      end
    end
  endfunction

  // HANDSHAKE
  // A switch is announced four frames ahead. The header fields every frame should carry are
  // recorded at its tick.
  typedef struct {
    int current;
    int next;
    bit announced;
    logic [31:0] at;
  } header_plan_t;
  header_plan_t plan [logic [31:0]];
  int steps_wanted [$];               // profiles, one step every STEP_FRAMES frames
  logic [31:0] step_frame [$];

  always @(posedge clk) begin
    if (frame_tick) plan[frame_count] = '{current: cur_profile, next: ann ? nxt_profile : cur_profile,
                                          announced: ann, at: switch_to};
    if (!rst && step_frame.size() != 0) begin
      if (!ann && frame_count == step_frame[0] - 4) begin
        ann <= 1;
        nxt_profile <= 4'(steps_wanted[0]);
        switch_to <= step_frame[0];
      end
      if (ann && frame_count == switch_to) begin
        cur_profile <= nxt_profile;
        ann <= 0;
        void'(steps_wanted.pop_front());
        void'(step_frame.pop_front());
      end
    end
  end

  function automatic void step(int profile, logic [31:0] at);
    steps_wanted.push_back(profile);
    step_frame.push_back(at);
  endfunction

  // CHANNEL
  // The mapper is read at the link's rate of one word in three cycles. Frames are faulted by
  // their frame counter and offered to the demapper after the latency, at the same rate.
  // A far end restart is planted by moving FC on the link from RESTART_FRAME on, forward, because
  // a landing before the one before it fails the landing order check.
  bit dropped_on_link [logic [31:0]];
  bit bad_header [logic [31:0]];
  int split_control [logic [31:0]];    // circuit whose three control copies all differ
  int cut_length [logic [31:0]];
  tb_frame in_flight [$];
  logic [7:0] building [$];
  int pace = 0;
  int mapped_frames = 0;

  assign tx_ready = pace == 0;

  always @(posedge clk) begin
    pace <= pace == 2 ? 0 : pace + 1;
    if (tx_valid && tx_ready) begin
      if (tx_sof) building.delete();
      for (int b = 3; b >= 0; b--) building.push_back(tx_data[8 * b +: 8]);
      if (tx_eof) begin
        tb_frame frame;
        logic [31:0] number;
        frame = new();
        frame.bytes = building;
        frame.release_ns = $realtime + LATENCY_NS;
        check_mapped(frame);
        mapped_frames++;
        number = frame.field32(0);
        if (number == LONE_FRAME) renumber(frame, number - LONE_SHIFT);
        if ($signed(number - RESTART_FRAME) >= 0) renumber(frame, number + RESTART_SHIFT);
        if (bad_header.exists(number)) frame.bytes[14] ^= 8'hFF;
        // Each copy keeps a majority for every bit, so only the byte-level agreement fails.
        if (split_control.exists(number)) begin
          frame.bytes[16 + 36 * split_control[number] + 1] ^= 8'h01;
          frame.bytes[16 + 36 * split_control[number] + 2] ^= 8'h02;
        end
        if (cut_length.exists(number))
          while (frame.bytes.size() > cut_length[number]) void'(frame.bytes.pop_back());
        if (dropped_on_link.exists(number)) frame = null;
        if (frame != null) in_flight.push_back(frame);
      end
    end
  end

  function automatic void renumber(tb_frame frame, logic [31:0] number);
    logic [15:0] crc = 16'hFFFF;
    for (int b = 0; b < 4; b++) frame.bytes[b] = number[31 - 8 * b -: 8];
    for (int b = 0; b < 14; b++) crc = crc16_byte(crc, frame.bytes[b]);
    frame.bytes[14] = crc[15:8];
    frame.bytes[15] = crc[7:0];
  endfunction

  // Feeder: a start pulse, then the words of the frame one in three cycles.
  logic [31:0] stamps [$];            // tick of every start pulse, in order
  initial begin
    @(negedge rst);
    forever begin
      tb_frame frame;
      int words;
      @(posedge clk);
      if (in_flight.size() == 0 || in_flight[0].release_ns > $realtime) continue;
      frame = in_flight.pop_front();
      words = frame.bytes.size() / 4;
      start_seen <= 1;
      stamps.push_back(tick);
      @(posedge clk);
      start_seen <= 0;
      repeat (4) @(posedge clk);
      for (int w = 0; w < words; w++) begin
        rx_valid <= 1;
        rx_data <= frame.field32(4 * w);
        rx_sof <= w == 0;
        rx_eof <= w == words - 1;
        @(posedge clk);
        while (!rx_ready) @(posedge clk);
        rx_valid <= 0;
        repeat (2) @(posedge clk);
      end
    end
  end

  // MAPPER OUTPUT
  logic [31:0] last_mapped = 0;
  bit mapped_any = 0;
  longint container_index [16];       // source index of the next container bit, -1 before alignment
  int ethernet_phase = -1;
  int container_bit_errors = 0;
  int ethernet_errors = 0;
  int headers_checked = 0;

  initial foreach (container_index[c]) container_index[c] = -1;

  function automatic void check_mapped(tb_frame frame);
    logic [31:0] number = frame.field32(0);
    int current = frame.bytes[4][7:4];
    int owner [];
    int offset [];
    logic [7:0] container [16][36];
    logic [31:0] masks = frame.field32(10);
    header_plan_t expected;

    // header
    check(frame.header_good(), $sformatf("frame %0d: HCRC", number));
    check(!mapped_any || number == last_mapped + 1, $sformatf("frame %0d after %0d", number, last_mapped));
    mapped_any = 1;
    last_mapped = number;
    if (!plan.exists(number)) begin
      check(0, $sformatf("frame %0d: no tick recorded", number));
      return;
    end
    expected = plan[number];
    check(current == expected.current && frame.bytes[4][3:0] == expected.next,
          $sformatf("frame %0d: CUR %0d NXT %0d, expected %0d %0d", number, current, frame.bytes[4][3:0],
                    expected.current, expected.next));
    check(frame.bytes[7][7] == expected.announced, $sformatf("frame %0d: ANN", number));
    if (expected.announced)
      check({frame.bytes[5], frame.bytes[6]} == expected.at[15:0], $sformatf("frame %0d: SW", number));
    check(frame.bytes[7][6:3] == number % PROFILES, $sformatf("frame %0d: LIDX %0d", number, frame.bytes[7][6:3]));
    check(frame.bytes[7][2:0] == {rdi, link_up, 1'b0}, $sformatf("frame %0d: RDI, LINK and reserved bit", number));
    check({frame.bytes[8], frame.bytes[9]} == list_crc_of(lists[number % PROFILES]),
          $sformatf("frame %0d: LCRC %04h of list %0d, expected %04h", number, {frame.bytes[8], frame.bytes[9]},
                    number % PROFILES, list_crc_of(lists[number % PROFILES])));
    check(masks == {UNU & 10'hFF, UACK & 10'hFF, MISM & 10'hFF, 2'b00}, $sformatf("frame %0d: masks %08h", number, masks));
    check(frame.bytes.size() == PAYLOAD_BYTES[current], $sformatf("frame %0d: %0d bytes in profile %0d",
                                                                  number, frame.bytes.size(), current));
    headers_checked++;
    if (frame.bytes.size() != PAYLOAD_BYTES[current]) return;

    // body, by the testbench's own walk of the list
    layout(current, owner, offset);
    for (int i = HEADER_BYTES; i < frame.bytes.size(); i++) begin
      if (owner[i] < 16) container[owner[i]][offset[i]] = frame.bytes[i];
      else begin
        if (ethernet_phase < 0) for (int k = 0; k < 4; k++) if (GFP_IDLE[31 - 8 * k -: 8] == frame.bytes[i]) ethernet_phase = k;
        if (frame.bytes[i] != GFP_IDLE[31 - 8 * ethernet_phase -: 8]) ethernet_errors++;
        if (frame.bytes[i] != GFP_IDLE[31 - 8 * ethernet_phase -: 8]) begin
          if (ethernet_errors <= 3)
            check(0, $sformatf("frame %0d: Ethernet byte %0d of %0d is %02h", number, i, frame.bytes.size(), frame.bytes[i]));
          ethernet_phase = -1;
        end else ethernet_phase = (ethernet_phase + 1) % 4;
      end
    end
    for (int c = 0; c < 16; c++) begin
      int code = container[c][0][7:6];
      int count = nominal_bits(MODE[c]) - 1 + code;
      bit bits [$];
      check(container[c][0] == container[c][1] && container[c][0] == container[c][2],
            $sformatf("frame %0d circuit %0d: control copies differ", number, c));
      if (code == 3) begin
        container_index[c] = -1;
        continue;
      end
      for (int k = 0; k < 264; k++) bits.push_back(container[c][3 + k / 8][7 - k % 8]);
      begin
        int zeros = 0;
        for (int k = count; k < 264; k++) zeros += !bits[k];
        check(zeros == 0, $sformatf("frame %0d circuit %0d: %0d unused bits not 1", number, c, zeros));
      end
      if (container_index[c] < 0) container_index[c] = find_in_source(c, bits);
      if (container_index[c] >= 0) begin
        int errors = 0;
        for (int k = 0; k < count; k++) errors += bits[k] != source_bit(c, container_index[c] + k);
        container_bit_errors += errors;
        if (errors != 0 && container_bit_errors == errors)
          check(0, $sformatf("frame %0d circuit %0d: %0d container bits differ from the source", number, c, errors));
        container_index[c] = errors > count / 4 ? -1 : container_index[c] + count;
      end
    end
  endfunction

  // SOURCE ACCESS
  function automatic logic source_bit(int c, longint index);
    case (c)
      0: return line[0].source.source_bit(index);   1: return line[1].source.source_bit(index);
      2: return line[2].source.source_bit(index);   3: return line[3].source.source_bit(index);
      4: return line[4].source.source_bit(index);   5: return line[5].source.source_bit(index);
      6: return line[6].source.source_bit(index);   7: return line[7].source.source_bit(index);
      8: return line[8].source.source_bit(index);   9: return line[9].source.source_bit(index);
      10: return line[10].source.source_bit(index); 11: return line[11].source.source_bit(index);
      12: return line[12].source.source_bit(index); 13: return line[13].source.source_bit(index);
      14: return line[14].source.source_bit(index); default: return line[15].source.source_bit(index);
    endcase
  endfunction

  function automatic longint source_sent(int c);
    case (c)
      0: return line[0].source.sent;   1: return line[1].source.sent;   2: return line[2].source.sent;
      3: return line[3].source.sent;   4: return line[4].source.sent;   5: return line[5].source.sent;
      6: return line[6].source.sent;   7: return line[7].source.sent;   8: return line[8].source.sent;
      9: return line[9].source.sent;   10: return line[10].source.sent; 11: return line[11].source.sent;
      12: return line[12].source.sent; 13: return line[13].source.sent; 14: return line[14].source.sent;
      default: return line[15].source.sent;
    endcase
  endfunction

  // Index of the first of the given bits in the source's recent history, -1 when absent.
  function automatic longint find_in_source(int c, const ref bit bits [$]);
    for (longint start = source_sent(c) - bits.size(); start > source_sent(c) - 60_000 && start >= 0; start--) begin
      bit same = 1;
      for (int k = 0; k < 64 && same; k++) same = bits[k] == source_bit(c, start + k);
      if (same) return start;
    end
    return -1;
  endfunction

  // DEMAPPER OUTPUT
  bit written [16][$];
  longint written_index [16];         // source index of the next written bit, -1 before alignment
  int landings = 0;
  int write_bit_errors = 0;
  int misaligned = 0;
  int tolerated = 0;
  logic [31:0] last_landed = 0;
  logic [31:0] errors_allowed_at [$]; // landings that may carry fill bits
  logic [31:0] accepted [$];
  int switches_seen = 0;
  logic [31:0] last_switch = 0;
  int eth_phase_out = -1;
  int eth_errors = 0;
  int restart_cycles = 0;

  initial foreach (written_index[c]) written_index[c] = -1;

  always @(posedge clk) begin
    if (wr_valid)
      for (int k = 0; k < wr_count; k++) written[wr_circuit].push_back(wr_data[7 - k]);
    if (frame_valid) begin
      accepted.push_back(frame_number);
      check(stamps.size() != 0, $sformatf("frame %0d accepted without a start pulse", frame_number));
      while (stamps.size() > 1 && $signed(frame_stamp - stamps[0]) > 0) void'(stamps.pop_front());
      if (stamps.size() != 0)
        check(frame_stamp == stamps[0], $sformatf("frame %0d stamp %0d, start pulse at %0d", frame_number, frame_stamp, stamps[0]));
    end
    if (switch_valid) begin
      switches_seen++;
      last_switch = switch_frame;
    end
    if (eth_valid)
      for (int k = 0; k < eth_count; k++) begin
        logic [7:0] value;
        value = eth_data[31 - 8 * k -: 8];
        if (eth_phase_out < 0) for (int q = 0; q < 4; q++) if (GFP_IDLE[31 - 8 * q -: 8] == value) eth_phase_out = q;
        if (value != GFP_IDLE[31 - 8 * eth_phase_out -: 8]) begin
          eth_errors++;
          eth_phase_out = -1;
        end else eth_phase_out = (eth_phase_out + 1) % 4;
      end
    if (land_valid) land(land_frame);
    if (restart) begin
      restart_cycles++;
      check(frame_valid && frame_number == RESTART_FRAME + RESTART_SHIFT + 1,
            $sformatf("restart raised with frame %0d (valid %b), expected with frame %0d", frame_number,
                      frame_valid, RESTART_FRAME + RESTART_SHIFT + 1));
    end
  end

  function automatic void land(logic [31:0] number);
    bit may_err = 0;
    check(landings == 0 || $signed(number - last_landed) > 0, $sformatf("frame %0d landed after %0d", number, last_landed));
    last_landed = number;
    landings++;
    foreach (errors_allowed_at[i]) if (errors_allowed_at[i] == number) may_err = 1;
    for (int c = 0; c < 16; c++) begin
      int errors = 0;
      int bits = written[c].size();
      if (written_index[c] < 0 && bits >= 64) begin
        bit all_ones = 1;
        foreach (written[c][k]) all_ones &= written[c][k];
        if (!all_ones) begin
          bit tail [$];
          tail = written[c][bits - 64 : bits - 1];
          written_index[c] = find_in_source(c, tail);
          if (written_index[c] >= 0) written_index[c] += 64;
        end
      end else if (written_index[c] >= 0) begin
        foreach (written[c][k]) errors += written[c][k] != source_bit(c, written_index[c] + k);
        written_index[c] += bits;
        if (errors != 0 && may_err) tolerated += errors;
        else if (errors != 0) begin
          write_bit_errors += errors;
          check(0, $sformatf("frame %0d circuit %0d: %0d of %0d written bits differ", number, c, errors, bits));
        end
        // A container this wrong has lost its place, so the circuit is aligned again from scratch.
        // After a planted loss the index is kept, so a wrong fill count shows in the next frame.
        if (errors > bits / 4 && !may_err) begin
          misaligned++;
          written_index[c] = -1;
        end
      end
      written[c].delete();
    end
  endfunction

  // HOST WRITES
  task automatic write_list(int profile, list_t list);
    foreach (list[i]) begin
      @(negedge clk);
      host_write = 1;
      host_profile = 4'(profile);
      host_index = 9'(i);
      host_entry = list[i];
      @(posedge clk);
      while (!host_write_ready) @(posedge clk);
      @(negedge clk);
      host_write = 0;
    end
    @(negedge clk);
    host_check = 1;
    @(negedge clk);
    host_check = 0;
    repeat (4) @(posedge clk);
    wait (!list_checking[profile]);
    lists[profile] = list;
  endtask

  // SCENARIO
  task automatic wait_frame(logic [31:0] number);
    while (frame_count != number) @(posedge clk);
  endtask

  initial begin
    int hcrc_expected = 0, mismatches_expected = 0, dropped_expected = 0, fills_expected = 0;
    logic [31:0] n;
    host_write = 0;
    host_check = 0;
    host_profile = 0;
    host_index = 0;
    host_entry = 0;
    for (int p = 0; p < PROFILES; p++) lists[p] = default_list(p);
    #(200.0);
    @(negedge clk) rst = 0;
    wait (table_ready);
    for (int p = 0; p < PROFILES; p++)
      check(list_valid[p] && list_crc[p] == list_crc_of(lists[p]) && payload_bytes[p] == PAYLOAD_BYTES[p],
            $sformatf("default list %0d: valid %b, CRC %04h, expected %04h", p, list_valid[p], list_crc[p],
                      list_crc_of(lists[p])));
    write_list(SCATTERED, scattered_list(SCATTERED));
    check(list_valid[SCATTERED] && list_crc[SCATTERED] == list_crc_of(lists[SCATTERED]), "scattered list check");

    // Every profile during the 64 windows of LOS after reset: headers, lengths and layout.
    for (int p = 1; p <= PROFILES; p++) step(p % PROFILES, 32'(6 * p));
    link_up = 1;
    rdi = 0;

    // Service after LOS: the scattered list and the ends of the ladder.
    wait_frame(70);
    step(SCATTERED, 74);
    step(7, 80);
    step(0, 86);

    // One lost frame, then three.
    wait_frame(90);
    dropped_on_link[92] = 1;
    errors_allowed_at.push_back(93);
    fills_expected++;
    dropped_on_link[96] = 1;
    dropped_on_link[97] = 1;
    dropped_on_link[98] = 1;
    errors_allowed_at.push_back(99);
    fills_expected++;

    // A bad header with no switch pending.
    bad_header[102] = 1;
    hcrc_expected++;

    // A switch whose every announcing header is lost, and the first two frames after it too:
    // the length names the new profile.
    step(1, 110);
    for (n = 106; n < 112; n++) begin
      bad_header[n] = 1;
      hcrc_expected++;
    end
    mismatches_expected += 2;

    // A container whose three control copies all differ, on the default list of profile 1.
    split_control[114] = 5;

    // A good header over a frame cut to another profile's length is dropped, and a bad header
    // over a length that fits no profile too.
    cut_length[116] = PAYLOAD_BYTES[2];
    mismatches_expected++;
    errors_allowed_at.push_back(117);
    cut_length[120] = 1000;
    bad_header[120] = 1;
    hcrc_expected++;
    mismatches_expected++;
    errors_allowed_at.push_back(121);
    fills_expected += 2;
    dropped_expected += 2;

    // A lone wrong FC on a frame that is then dropped for its length, and two frames of the old
    // count after it: no restart. The far end restarts at RESTART_FRAME, and the next frame
    // confirms it.
    cut_length[LONE_FRAME] = PAYLOAD_BYTES[2];
    mismatches_expected++;
    dropped_expected++;
    errors_allowed_at.push_back(LONE_FRAME + 1);
    fills_expected++;

    wait_frame(RESTART_FRAME + 4);
    #(LATENCY_NS + 20_000.0);

    for (int c = 0; c < 16; c++) check(written_index[c] >= 0, $sformatf("circuit %0d never aligned at the write port", c));
    check(container_bit_errors == 0, $sformatf("%0d container bits differ from the sources", container_bit_errors));
    check(misaligned == 0, $sformatf("%0d containers written out of place", misaligned));
    check(switches_seen >= 10, $sformatf("%0d announcements passed to the tracker", switches_seen));
    check(hcrc_errors == hcrc_expected, $sformatf("%0d HCRC errors counted, %0d planted", hcrc_errors, hcrc_expected));
    check(length_mismatches == mismatches_expected, $sformatf("%0d length mismatches counted, %0d expected",
                                                              length_mismatches, mismatches_expected));
    check(fill_events == fills_expected, $sformatf("%0d fill events, %0d expected", fill_events, fills_expected));
    check(container_errors == 1, $sformatf("%0d container errors, one planted", container_errors));
    for (int c = 0; c < 16; c++) begin
      check(container_pulses[c] == (c == 5 ? 1 : 0),
            $sformatf("circuit %0d: %0d container error pulses", c, container_pulses[c]));
      check(fill_pulses[c] == fills_expected, $sformatf("circuit %0d: %0d fill pulses, %0d expected", c,
                                                        fill_pulses[c], fills_expected));
    end
    check(dropped_frames == dropped_expected, $sformatf("%0d frames dropped, %0d expected", dropped_frames,
                                                        dropped_expected));
    check(restart_cycles == 1 && restarts == 1, $sformatf("restart high in %0d cycles, %0d counted, one planted",
                                                          restart_cycles, restarts));
    check(late_frames == 0 && skipped_frames == 0, "mapper cut or skipped a frame");
    check(eth_errors == 0, $sformatf("%0d Ethernet bytes out of pattern at the demapper", eth_errors));
    check(ethernet_errors == 0, $sformatf("%0d Ethernet bytes out of pattern at the mapper", ethernet_errors));
    $display("%0d frames mapped, %0d headers checked, %0d landed; %0d fill bits tolerated after planted losses",
             mapped_frames, headers_checked, landings, tolerated);
    $display("demapper: HCRC %0d, length %0d, dropped %0d, container %0d, fill %0d, restarts %0d; mapper late %0d, skipped %0d",
             hcrc_errors, length_mismatches, dropped_frames, container_errors, fill_events, restarts, late_frames,
             skipped_frames);
    $display("%s tb_mapper_demapper: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
