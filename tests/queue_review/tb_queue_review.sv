module tb_queue_review;

  // CLOCKS
  logic core_clk, mem_clk;
  tb_clock #(.FREQUENCY_HZ(75.0e6), .OFFSET_PPM(20.0)) core_clock (.clk(core_clk));
  tb_clock #(.FREQUENCY_HZ(100.0e6), .OFFSET_PPM(-30.0), .START_NS(1.3)) memory_clock (.clk(mem_clk));

  // RESETS
  // Requests pass a core_clk register, as the soft reset stretch of the top level does, and each
  // domain's reset comes from its own synchronizer with asynchronous assertion. With mem_with_core
  // a core reset takes mem_clk with it, as the top level does.
  bit board_request = 1, core_request = 0;
  bit mem_with_core = 1;
  logic board_reset = 1, core_soft = 0, system_ready = 0;
  logic core_rst, mem_rst;

  always @(posedge core_clk) begin
    board_reset <= board_request;
    core_soft <= core_request;
    if (board_reset) system_ready <= 0;
    else if (!core_rst) system_ready <= 1;
  end

  reset_sync core_sync (.clock(core_clk), .async_reset(board_reset || core_soft), .reset(core_rst));
  reset_sync mem_sync (.clock(mem_clk), .async_reset(!system_ready || (mem_with_core && core_soft)), .reset(mem_rst));

  // UNIT
  logic [1:0]       rx_valid, rx_ready;
  logic [1:0]       source_valid = '0;
  logic [1:0][31:0] rx_data = '0;
  logic [7:0][5:0]  class_threshold;
  logic             eth_valid, eth_ready = 0;
  logic [31:0]      eth_data;
  logic             eth_in_valid = 0;
  logic [31:0]      eth_in_data = '0;
  logic [2:0]       eth_in_count = '0;
  logic [1:0]       wr_valid, wr_first, wr_last, wr_good;
  logic [1:0][31:0] wr_data;
  logic [1:0][1:0]  wr_last_bytes;
  logic [14:0]      total_slots;
  logic             rings_ready;
  logic [7:0][11:0] ring_used;
  logic             count_valid, count_ready = 0;
  logic [8:0]       count_index;
  logic [15:0]      count_amount;

  logic        command_valid, command_ready, command_write;
  logic [2:0]  command_class;
  logic [10:0] command_slot;
  logic [8:0]  command_words;
  logic        wdata_valid, wdata_ready;
  logic [31:0] wdata;
  logic [9:0]  wdata_level;
  logic        done_valid, done_ready;
  logic [2:0]  done_class;
  logic [10:0] done_slot;
  logic        rdata_valid, rdata_last;
  logic [31:0] rdata;
  logic [2:0]  rdata_class;
  logic [10:0] rdata_slot;
  logic [9:0]  rdata_space;

  // A receive FIFO in reset shows nothing. The rx_ready test keeps its frames visible instead.
  bit hold_in_reset = 1;
  assign rx_valid = source_valid & ~{2{hold_in_reset & core_rst}};

  queue_unit dut (
    .core_clk, .core_rst, .rx_valid, .rx_ready, .rx_data, .class_threshold,
    .eth_valid, .eth_ready, .eth_data, .eth_in_valid, .eth_in_data, .eth_in_count,
    .wr_valid, .wr_data, .wr_first, .wr_last, .wr_last_bytes, .wr_good,
    .total_slots, .rings_ready, .ring_used, .count_valid, .count_ready, .count_index, .count_amount,
    .mem_clk, .mem_rst,
    .command_valid, .command_ready, .command_write, .command_class, .command_slot, .command_words,
    .wdata_valid, .wdata_ready, .wdata, .wdata_level,
    .done_valid, .done_ready, .done_class, .done_slot,
    .rdata_valid, .rdata, .rdata_last, .rdata_class, .rdata_slot, .rdata_space
  );

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_enable;
  logic [12:0] address;
  logic [1:0]  bank;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  sdram_controller controller (
    .clk(mem_clk), .rst(mem_rst),
    .command_valid, .command_ready, .command_write, .command_class, .command_slot, .command_words,
    .wdata_valid, .wdata_ready, .wdata, .wdata_level,
    .done_valid, .done_ready, .done_class, .done_slot,
    .rdata_valid, .rdata, .rdata_last, .rdata_class, .rdata_slot, .rdata_space,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .address, .bank, .dqm, .dq_out, .dq_enable, .dq_in
  );

  sdram_board board (.*);

  // FAILURES
  int failures [string];

  function automatic void fail(string check, string what);
    if (!failures.exists(check)) failures[check] = 0;
    if (failures[check] < 6) begin
      $display("FAIL %s at %0.3f us: %s", check, $realtime / 1000.0, what);
      $fflush;
    end
    failures[check]++;
  endfunction

  // FRAMES
  // The source address carries a tag, so a frame is known wherever it is seen. A frame made before
  // the last core reset belongs to an older epoch and must never appear after it.
  typedef logic [7:0] bytes_t [$];

  typedef struct {
    int port;
    int class_of;
    int epoch;
    bytes_t bytes;                    // destination address to FCS
  } frame_t;

  frame_t frames [int];
  int next_tag = 1;
  int epoch = 0;

  function automatic logic [31:0] fcs_of(bytes_t bytes);
    logic [31:0] crc = '1;
    foreach (bytes[i])
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ^ bytes[i][b] ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  function automatic int new_frame(int port, int class_of, int length);
    frame_t frame;
    int tag = next_tag++;
    logic [31:0] fcs;
    frame.port = port;
    frame.class_of = class_of;
    frame.epoch = epoch;
    frame.bytes = {8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'h01, 8'(tag >> 24), 8'(tag >> 16), 8'(tag >> 8), 8'(tag),
                   8'(port), 8'(class_of), 8'h88, 8'hB5};
    while (frame.bytes.size() < length - 4) frame.bytes.push_back(8'($urandom));
    fcs = fcs_of(frame.bytes);
    frame.bytes = {frame.bytes, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    frames[tag] = frame;
    return tag;
  endfunction

  function automatic int tag_in(bytes_t bytes);
    return bytes.size() < 10 ? 0 : {bytes[6], bytes[7], bytes[8], bytes[9]};
  endfunction

  function automatic int random_length();
    int pick = $urandom_range(99);
    return pick < 20 ? 64 : pick < 30 ? 2000 : $urandom_range(2000, 64);
  endfunction

  // RECEIVE FIFOS
  // Each port holds whole frames in its order and shows the next one once it is complete.
  int rx_tags [2][$];
  real rx_complete [2][$];
  logic [31:0] rx_words [2][$];
  int fifo_bytes [2];
  bit offered_tag [int];              // shown to the unit
  bit head_untouched [2];             // the word at rx_data is a descriptor
  int fifo_refused [2][8];
  longint reset_cycles = 0;

  function automatic void arrive(int port, int class_of, int length, real complete_at);
    int tag = new_frame(port, class_of, length);
    rx_tags[port].push_back(tag);
    rx_complete[port].push_back(complete_at);
    fifo_bytes[port] += 4 * (1 + (length + 3) / 4);
  endfunction

  // A frame that does not fit in 8 KB is refused. With +class_drop the specification's class drop
  // applies instead: a frame of class c needs 2,000 + 768 (7 - c) bytes free.
  bit class_drop = 0;

  function automatic void arrive_from_line(int port, int class_of, int length);
    int needed = class_drop ? 2000 + 768 * (7 - class_of) : 4 * (1 + (length + 3) / 4);
    if (8192 - fifo_bytes[port] < needed) fifo_refused[port][class_of]++;
    else arrive(port, class_of, length, $realtime + (8 + length) * 8.0);
  endfunction

  for (genvar port = 0; port < 2; port++) begin : sources
    bit in_reset = 1;
    always @(posedge core_clk) begin
      if (core_rst) begin
        if (rx_ready[port]) fail("rx_ready", $sformatf("rx_ready[%0d] high in a cycle of core_rst", port));
        if (port == 0) reset_cycles++;
      end
      if (rx_valid[port] && rx_ready[port]) begin
        void'(rx_words[port].pop_front());
        fifo_bytes[port] -= 4;
        head_untouched[port] = 0;
      end
      // the receive FIFO's core side restarts with core_clk, so its frames are lost
      if (core_rst && !in_reset) begin
        rx_tags[port].delete();
        rx_complete[port].delete();
        rx_words[port].delete();
        fifo_bytes[port] = 0;
      end
      in_reset = core_rst;
      if (rx_words[port].size() == 0 && rx_tags[port].size() > 0 && rx_complete[port][0] <= $realtime)
        load_words(port);
      source_valid[port] <= rx_words[port].size() > 0;
      rx_data[port] <= rx_words[port].size() > 0 ? rx_words[port][0] : '0;
    end
  end

  function automatic void load_words(int port);
    int tag = rx_tags[port].pop_front();
    bytes_t bytes = frames[tag].bytes;
    void'(rx_complete[port].pop_front());
    rx_words[port].push_back({12'h0, 1'(port), 3'(frames[tag].class_of), 16'(bytes.size())});
    for (int i = 0; i < bytes.size(); i += 4)
      rx_words[port].push_back({bytes[i], i + 1 < bytes.size() ? bytes[i + 1] : 8'h0,
                                i + 2 < bytes.size() ? bytes[i + 2] : 8'h0, i + 3 < bytes.size() ? bytes[i + 3] : 8'h0});
    offered_tag[tag] = 1;
    head_untouched[port] = 1;
  endfunction

  // RESET WATCH
  // The first core_rst cycle opens a new epoch. The host counters are cleared with it.
  longint counted [512];
  int first_offer [$];                // epochs whose first cycle showed a frame
  logic last_core_rst = 1;

  always @(posedge core_clk) begin
    if (core_rst && !last_core_rst) begin
      epoch++;
      foreach (counted[i]) counted[i] = 0;
    end
    if (!core_rst && last_core_rst && epoch > 0) begin
      if (rx_valid[0] && head_untouched[0]) first_offer.push_back(epoch);
      else fail("bench", "no frame offered in the first cycle after the core reset");
    end
    last_core_rst <= core_rst;
  end

  // COUNTERS
  always @(posedge core_clk) begin
    if (count_valid && count_ready && !core_rst) counted[count_index] += count_amount;
    count_ready <= $urandom_range(99) < 80;
  end

  function automatic void expect_count(int index, longint value, string what);
    if (counted[index] != value)
      fail("counters", $sformatf("counter 0x%03h (%s) rose by %0d, expected %0d", 12'h200 + index, what,
                                 counted[index], value));
  endfunction

  // MAPPER
  // A random share of cycles, or profile 0: one word every third cycle for 1,804 words a radio frame.
  bit profile_zero = 0;
  int mapper_percent = 50;
  longint radio_cycle = 0;
  int since_release = 0;

  // eth_valid rises within two cycles of the core reset's release and stays high
  always @(posedge core_clk) begin
    radio_cycle <= radio_cycle + 1;
    if (profile_zero) eth_ready <= radio_cycle % 9375 < 5412 && radio_cycle % 9375 % 3 == 0;
    else eth_ready <= $urandom_range(99) < mapper_percent;
    if (!core_rst && since_release >= 2 && !eth_valid) fail("eth_valid", "eth_valid low in a running GFP stream");
    since_release <= core_rst ? 0 : since_release + 1;
  end

  // GFP STREAM
  // Parsed from the specification: core header under 0xB6AB31E0 with its cHEC, payload under the
  // self-synchronous x^43 + 1 scrambler, which the core reset clears.
  typedef enum int {IDLE, HEADER, PAYLOAD} part_t;

  typedef struct {
    logic [7:0] value;
    part_t part;
    int tag;
    int position;                     // within the core header or the payload
  } line_byte_t;

  line_byte_t line [$];
  logic [7:0] header [$];
  logic [42:0] descrambler = '0;
  int payload_left = 0;
  bytes_t payload;
  int stream_frames = 0;
  bit measuring = 0;
  longint measured_bytes = 0, measured_idle = 0, busy_bytes = 0, busy_idle = 0;

  function automatic logic [15:0] chec(logic [15:0] pli);
    logic [15:0] crc = '0;
    for (int i = 15; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ (crc[15] ^ pli[i] ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  always @(posedge core_clk)
    if (core_rst) begin
      header.delete();
      line.delete();
      payload_left = 0;
      descrambler = '0;
    end else if (eth_valid && eth_ready)
      for (int b = 3; b >= 0; b--) take_byte(eth_data[8 * b +: 8]);

  function automatic void take_byte(logic [7:0] value);
    line_byte_t item = '{value: value, part: PAYLOAD, tag: 0, position: 0};
    if (payload_left > 0) begin
      logic [7:0] plain;
      for (int b = 7; b >= 0; b--) begin
        plain[b] = value[b] ^ descrambler[42];
        descrambler = {descrambler[41:0], value[b]};
      end
      item.position = payload.size();
      payload.push_back(plain);
      if (--payload_left == 0) begin
        frame_on_stream();
        item.tag = tag_in(payload);
      end
    end else begin
      item.part = HEADER;
      item.position = header.size();
      header.push_back(value);
      if (header.size() == 4 && core_header()) item.part = IDLE;
    end
    if (measuring) begin
      measured_bytes++;
      if (total_slots > 2) busy_bytes++;
    end
    line.push_back(item);
  endfunction

  function automatic bit core_header();
    logic [31:0] word = {header[0], header[1], header[2], header[3]} ^ 32'hB6AB31E0;
    header.delete();
    if (word[15:0] != chec(word[31:16])) fail("stream", $sformatf("core header %h with a bad cHEC", word));
    else if (word[31:16] == 0) begin
      for (int i = line.size() - 3; i < line.size(); i++) line[i].part = IDLE;
      if (measuring) begin
        measured_idle += 4;
        if (total_slots > 2) busy_idle += 4;
      end
      return 1;
    end else if (word[30:16] < 64 || word[30:16] > 2000) fail("stream", $sformatf("frame length %0d", word[30:16]));
    else begin
      payload_left = word[30:16];
      payload.delete();
    end
    return 0;
  endfunction

  bit sent_on_stream [int];

  function automatic void frame_on_stream();
    int tag = tag_in(payload);
    stream_frames++;
    for (int i = line.size() - payload.size() - 3; i < line.size(); i++) line[i].tag = tag;
    if (!frames.exists(tag)) begin
      fail("stream", $sformatf("frame of %0d bytes with unknown tag %0d", payload.size(), tag));
      return;
    end
    if (frames[tag].epoch < epoch) fail("old_frame", $sformatf("frame %0d from before the core reset sent to the mapper", tag));
    if (payload != frames[tag].bytes) fail("stream", $sformatf("frame %0d sent to the mapper with other bytes", tag));
    if (sent_on_stream.exists(tag)) fail("stream", $sformatf("frame %0d sent to the mapper twice", tag));
    sent_on_stream[tag] = 1;
  endfunction

  // LOOPBACK
  // The stream returns to the delineator in groups of one to four bytes, held back far enough that
  // every frame's tag is known before its core header leaves. A planted error flips one bit of a core
  // header and names the frame it hides and the frame after it.
  int header_error_every = 0;
  int frames_passed = 0;
  int last_marked = 0;
  int hidden [int];
  int following [int];
  bit expect_following = 0;
  int line_delay = 2100;

  always @(posedge core_clk) begin
    automatic int chunk = $urandom_range(99) < 70 || line.size() > line_delay + 256 ? 4 : $urandom_range(3, 1);
    automatic logic [31:0] data = '0;
    automatic int count = 0;
    while (!core_rst && count < chunk && line.size() > line_delay) begin
      data[31 - 8 * count -: 8] = pass_byte(line.pop_front());
      count++;
    end
    eth_in_valid <= count > 0;
    eth_in_data <= data;
    eth_in_count <= 3'(count);
  end

  function automatic logic [7:0] pass_byte(line_byte_t item);
    if (item.part != HEADER || item.tag <= 0 || item.tag == last_marked) return item.value;
    last_marked = item.tag;
    if (expect_following) begin
      following[item.tag] = 1;
      expect_following = 0;
    end
    frames_passed++;
    if (header_error_every == 0 || frames_passed % header_error_every != 0) return item.value;
    begin
      int position = $urandom_range(3);
      int bit_number = $urandom_range(7);
      hidden[item.tag] = position * 8 + bit_number;
      expect_following = 1;
      // the item in hand is header byte 0 and the other three follow it on the line
      if (position == 0) return item.value ^ (8'h1 << bit_number);
      line[position - 1].value ^= 8'h1 << bit_number;
      return item.value;
    end
  endfunction

  // TRANSMITTERS
  bytes_t out_bytes [2];
  bit out_open [2];
  bit delivered [int];
  int delivered_count = 0;
  int dropped_bad [2];

  for (genvar port = 0; port < 2; port++) begin : sinks
    always @(posedge core_clk)
      if (core_rst) begin
        out_bytes[port].delete();
        out_open[port] = 0;
      end else if (wr_valid[port]) begin
        if (wr_first[port]) begin
          if (out_open[port]) fail("transmit", $sformatf("port %0d: a frame starts inside another", port));
          out_bytes[port].delete();
          out_open[port] = 1;
        end else if (!out_open[port]) fail("transmit", $sformatf("port %0d: a word outside a frame", port));
        for (int b = 0; b < (wr_last[port] && wr_last_bytes[port] != 0 ? int'(wr_last_bytes[port]) : 4); b++)
          out_bytes[port].push_back(wr_data[port][31 - 8 * b -: 8]);
        if (wr_last[port]) begin
          transmitted(port);
          out_open[port] = 0;
        end
      end
  end

  function automatic void transmitted(int port);
    int tag = tag_in(out_bytes[port]);
    if (!wr_good[port]) begin
      dropped_bad[port]++;
      if (frames.exists(tag) && !hidden.exists(tag))
        fail("delivery", $sformatf("frame %0d dropped at port %0d by its FCS with no error planted", tag, port));
      return;
    end
    if (!frames.exists(tag)) begin
      fail("delivery", $sformatf("port %0d sent %0d bytes with unknown tag %0d", port, out_bytes[port].size(), tag));
      return;
    end
    if (frames[tag].epoch < epoch) fail("old_frame", $sformatf("frame %0d from before the core reset sent at port %0d", tag, port));
    if (frames[tag].port != port) fail("delivery", $sformatf("frame %0d of port %0d sent at port %0d", tag, frames[tag].port, port));
    if (out_bytes[port] != frames[tag].bytes[0:frames[tag].bytes.size() - 5])
      fail("delivery", $sformatf("frame %0d sent with other bytes (%0d of %0d)", tag, out_bytes[port].size(),
                                 frames[tag].bytes.size() - 4));
    if (hidden.exists(tag)) fail("delineation", $sformatf("frame %0d sent although its core header was damaged", tag));
    if (delivered.exists(tag)) fail("delivery", $sformatf("frame %0d sent twice", tag));
    delivered[tag] = 1;
    delivered_count++;
  endfunction

  // OCCUPANCY
  int class7_most = 0;
  int class7_most_in [3];             // by millisecond of the measurement
  real measure_from = 0.0;
  int class7_least = 4096;            // fewest class 7 slots in the current radio frame
  int frames_undrained = 0, radio_frames = 0;

  always @(posedge core_clk)
    if (!core_rst) begin
      if (total_slots > 16384) fail("occupancy", $sformatf("total of %0d slots", total_slots));
      for (int c = 0; c < 8; c++)
        if (ring_used[c] > 2048) fail("occupancy", $sformatf("ring %0d uses %0d slots", c, ring_used[c]));
      if (measuring && ring_used[7] > class7_most) class7_most = ring_used[7];
      if (measuring && ring_used[7] < class7_least) class7_least = ring_used[7];
      if (measuring && radio_cycle % 9375 == 0) begin
        radio_frames++;
        if (class7_least > 2) frames_undrained++;
        class7_least = 4096;
      end
      if (measuring && ring_used[7] > class7_most_in[$rtoi(($realtime - measure_from) / 1.0e6) % 3])
        class7_most_in[$rtoi(($realtime - measure_from) / 1.0e6) % 3] = ring_used[7];
    end

  // SDRAM BURSTS
  // A READ or WRITE without auto precharge at the controller's outputs is a burst inside a frame.
  int burst_wanted = 0;               // 1 read, 2 write
  bit burst_seen = 0;
  bit memory_reset_seen = 0;

  always @(posedge mem_clk) if (mem_rst && system_ready) memory_reset_seen <= 1;

  // The controller takes write words only while the FIFO shows one, and a core reset alone empties it.
  always @(posedge mem_clk)
    if (!mem_rst && wdata_ready && !wdata_valid) fail("memory_side", "write word taken from an empty write-data FIFO");

  always @(posedge mem_clk)
    if (burst_wanted != 0 && !mem_rst && !cs_n && ras_n && !cas_n && !address[10] && we_n == (burst_wanted == 1))
      burst_seen <= 1;

  // PHASES
  task automatic start();
    for (int c = 0; c < 8; c++) class_threshold[c] = c == 7 ? 6'd32 : 6'(16 + 2 * c);
    repeat (8) @(posedge core_clk);
    board_request = 0;
    for (int i = 0; i < 40000 && !rings_ready; i++) @(posedge core_clk);
    if (!rings_ready) fail("bench", "rings not ready after the board reset");
    wait_power_up();
  endtask

  task automatic wait_power_up();
    int done = board.memory.initializations;
    for (int i = 0; i < 40000 && board.memory.initializations == done; i++) @(posedge mem_clk);
    if (board.memory.initializations == done) fail("bench", "the SDRAM saw no power-up sequence");
    repeat (20) @(posedge mem_clk);
  endtask

  // Keeps a few frames waiting on each port while the queues hold fewer than 40 slots.
  bit generating = 0;
  int generated = 0;

  task automatic generate_frames();
    while (generating) begin
      @(posedge core_clk);
      if (core_rst ? reset_cycles_in_epoch() < 2 : total_slots >= 40) continue;
      for (int port = 0; port < 2; port++)
        if (rx_tags[port].size() < 2) begin
          arrive(port, $urandom_range(7), random_length(), $realtime);
          generated++;
        end
    end
  endtask

  longint epoch_started = 0;
  always @(posedge core_clk) if (core_rst && !last_core_rst) epoch_started = reset_cycles;

  function automatic longint reset_cycles_in_epoch();
    return reset_cycles - epoch_started;
  endfunction

  function automatic bit line_holds_frames();
    for (int i = 0; i + 3 < line.size(); i++) if (line[i].part != IDLE) return 1;
    return payload_left > 0;
  endfunction

  task automatic wait_drained(int limit_us);
    real start_ns = $realtime;
    while ((rx_tags[0].size() + rx_tags[1].size() + rx_words[0].size() + rx_words[1].size() > 0 || total_slots != 0 ||
            line_holds_frames()) && $realtime - start_ns < limit_us * 1000.0)
      repeat (50) @(posedge core_clk);
    repeat (3000) @(posedge core_clk);
    if ($realtime - start_ns >= limit_us * 1000.0)
      fail("drain", $sformatf("not drained after %0d us: %0d slots in use, %0d and %0d frames waiting", limit_us,
                              total_slots, rx_tags[0].size(), rx_tags[1].size()));
  endtask

  // Every frame of this epoch shown to the unit is sent, less those refused at admission.
  function automatic void check_delivery(string what);
    int missing [8], shown [8], refused [8];
    bit listed = 0;
    foreach (offered_tag[tag])
      if (frames[tag].epoch == epoch && !hidden.exists(tag)) begin
        shown[frames[tag].class_of]++;
        if (!delivered.exists(tag)) begin
          missing[frames[tag].class_of]++;
          if (!listed) fail(what, $sformatf("frame %0d of class %0d, port %0d, %0d bytes never sent%s", tag,
                                            frames[tag].class_of, frames[tag].port, frames[tag].bytes.size(),
                                            following.exists(tag) ? ", it followed a damaged core header" : ""));
          listed = 1;
        end
      end
    for (int c = 0; c < 8; c++) begin
      refused[c] = counted[9'h190 + c] + counted[9'h1B0 + c];
      if (missing[c] != refused[c])
        fail(what, $sformatf("class %0d: %0d shown, %0d not sent, %0d counted refused", c, shown[c], missing[c], refused[c]));
    end
  endfunction

  function automatic void check_empty();
    if (total_slots != 0) fail("occupancy", $sformatf("%0d slots in use after the queues drained", total_slots));
    for (int c = 0; c < 8; c++)
      if (ring_used[c] != 0) fail("occupancy", $sformatf("ring %0d holds %0d slots after the queues drained", c, ring_used[c]));
  endfunction

  // CORE RESET
  // core_clk is reset in mid-traffic, with mem_clk or alone, while the controller is inside a read or a write frame.
  task automatic core_reset_test(string burst);
    int sent_before;
    start();
    mapper_percent = 50;
    generating = 1;
    fork generate_frames(); join_none
    for (int i = 0; i < 200000 && (delivered_count < 40 || total_slots < 8); i++) @(posedge core_clk);
    if (delivered_count < 40 || total_slots < 8) fail("bench", "no traffic built up before the reset");
    sent_before = delivered_count;
    memory_reset_seen = 0;
    burst_wanted = burst == "read" ? 1 : 2;
    for (int i = 0; i < 20000 && !burst_seen; i++) @(posedge core_clk);
    if (!burst_seen) fail("bench", {"no ", burst, " burst inside a frame"});
    @(posedge core_clk);
    core_request = 1;
    $display("core reset: requested at %0.3f us during a %s burst, %0d frames sent, %0d slots in use, mem_clk %s",
             $realtime / 1000.0, burst, sent_before, total_slots, mem_with_core ? "reset with it" : "running");
    repeat (16) @(posedge core_clk);
    core_request = 0;
    while (core_rst) @(posedge core_clk);
    if (memory_reset_seen != mem_with_core) fail("bench", "mem_clk reset does not follow the setting");
    for (int i = 0; i < 400000 && generated < 400; i++) @(posedge core_clk);
    if (generated < 400) fail("after_reset", $sformatf("the unit took only %0d frames in 5 ms", generated));
    generating = 0;
    mapper_percent = 100;
    wait_drained(20000);
    check_delivery("after_reset");
    check_empty();
    for (int c = 0; c < 8; c++) expect_count(9'h1C0 + c, 0, $sformatf("class %0d lost by a ring loss", c));
    expect_count(9'h198, 0, "port 0 FCS errors");
    expect_count(9'h1B8, 0, "port 1 FCS errors");
    expect_count(9'h1C8, 0, "losses of delineation");
    expect_count(9'h1C9, 0, "bad cHEC in sync");
    if (first_offer.size() != 1) fail("bench", $sformatf("%0d first-cycle offers seen, one expected", first_offer.size()));
    $display("core reset: %0d frames sent after it, %0d rx_ready cycles checked in reset", delivered_count - sent_before,
             reset_cycles);
  endtask

  // DAMAGED CORE HEADERS
  // Frames follow each other without idles, and every fourth core header loses one bit.
  task automatic header_error_test();
    start();
    mapper_percent = 35;
    header_error_every = 4;
    for (int n = 0; n < 480; n++) arrive($urandom_range(1), $urandom_range(7), random_length(), $realtime);
    wait_drained(30000);
    header_error_every = 0;
    if (hidden.size() < 50) fail("bench", $sformatf("only %0d core headers damaged", hidden.size()));
    check_delivery("delineation");
    expect_count(9'h1C8, hidden.size(), "losses of delineation");
    expect_count(9'h1C9, hidden.size(), "bad cHEC in sync");
    expect_count(9'h198, 0, "port 0 FCS errors");
    expect_count(9'h1B8, 0, "port 1 FCS errors");
    begin
      int following_sent = 0;
      foreach (following[tag]) following_sent += delivered.exists(tag);
      $display("delineation: %0d core headers damaged, %0d of the %0d frames behind them sent, %0d frames sent in all",
               hidden.size(), following_sent, following.size(), delivered_count);
    end
  endtask

  // THROUGHPUT AT PROFILE 0
  // Port 0 sends class 0 at 2,000 bytes back to back at 1 Gb/s (2,020 bytes with preamble and gap),
  // port 1 a 64-byte class 7 frame every 2.24 us, for 3 ms.
  task automatic throughput_test();
    real begin_ns, next_large, next_small;
    int small_frames = 0, large_frames = 0;
    int class7_sent = 0;
    int class7_bound = 64, class7_threshold = 32;
    void'($value$plusargs("class7_bound=%d", class7_bound));
    void'($value$plusargs("class7_threshold=%d", class7_threshold));
    start();
    class_threshold[7] = 6'(class7_threshold);
    profile_zero = 1;
    begin_ns = $realtime;
    measure_from = begin_ns;
    next_large = begin_ns;
    next_small = begin_ns + 0.5;
    measuring = 1;
    while ($realtime < begin_ns + 3.0e6) begin
      @(posedge core_clk);
      if ($realtime >= next_large) begin
        arrive_from_line(0, 0, 2000);
        large_frames++;
        next_large += 2020 * 8.0;
      end
      if ($realtime >= next_small) begin
        arrive_from_line(1, 7, 64);
        small_frames++;
        next_small += 2240.0;
      end
    end
    measuring = 0;
    $display("throughput: %0d class 7 frames offered, class 7 ring at most %0d slots (%0d, %0d and %0d by millisecond), %0d of %0d class 0 frames refused by the receive FIFO",
             small_frames, class7_most, class7_most_in[0], class7_most_in[1], class7_most_in[2], fifo_refused[0][0],
             large_frames);
    $display("throughput: the class 7 ring kept more than two slots through %0d of %0d radio frames", frames_undrained,
             radio_frames);
    $display("throughput: idle share %0.2f%% of %0d Ethernet bytes, %0.2f%% of the %0d taken while the queues held frames",
             100.0 * measured_idle / measured_bytes, measured_bytes, 100.0 * busy_idle / (busy_bytes > 0 ? busy_bytes : 1),
             busy_bytes);
    profile_zero = 0;
    mapper_percent = 100;
    wait_drained(30000);
    foreach (delivered[tag]) class7_sent += frames[tag].class_of == 7;
    if (fifo_refused[1][7] != 0) fail("throughput", $sformatf("%0d class 7 frames refused by the receive FIFO", fifo_refused[1][7]));
    expect_count(9'h1B7, 0, "port 1 class 7 refused at admission");
    if (class7_sent != small_frames) fail("throughput", $sformatf("%0d of %0d class 7 frames sent", class7_sent, small_frames));
    if (class7_most > class7_bound)
      fail("throughput", $sformatf("class 7 ring reached %0d slots, bound %0d", class7_most, class7_bound));
    if (measured_bytes < 3.0e6 / 125.0e3 * 7216 * 0.9) fail("bench", $sformatf("the mapper took only %0d bytes", measured_bytes));
    check_delivery("throughput");
    check_empty();
  endtask

  // RX_READY IN RESET
  // Frames stay visible through every core reset, from the board reset on, and some resets start
  // while a port is handing over frame words.
  task automatic ready_test();
    hold_in_reset = 0;
    arrive(0, 3, 64, 0.0);
    arrive(1, 7, 2000, 0.0);
    start();
    mapper_percent = 50;
    generating = 1;
    fork generate_frames(); join_none
    for (int n = 0; n < 8; n++) begin
      mem_with_core = n % 2;
      repeat ($urandom_range(6000, 2000)) @(posedge core_clk);
      if (n >= 4) begin
        for (int i = 0; i < 20000 && !(rx_valid[n % 2] && rx_ready[n % 2] && !head_untouched[n % 2]); i++)
          @(posedge core_clk);
        if (!rx_ready[n % 2]) fail("traffic", "no frame words handed over in 20,000 cycles, so no reset inside a frame");
      end
      core_request = 1;
      repeat (16) @(posedge core_clk);
      core_request = 0;
      while (core_rst) @(posedge core_clk);
      if (n == 3) wait_power_up();
    end
    generating = 0;
    if (reset_cycles < 8 * 16) fail("bench", $sformatf("only %0d cycles of core_rst checked", reset_cycles));
    $display("rx_ready: checked in %0d cycles of core_rst over 9 resets", reset_cycles);
  endtask

  initial begin
    string test = "core_reset";
    string burst = "read";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("burst=%s", burst));
    if ($test$plusargs("core_alone")) mem_with_core = 0;
    if ($test$plusargs("class_drop")) class_drop = 1;

    case (test)
      "core_reset": core_reset_test(burst);
      "header_error": header_error_test();
      "throughput": throughput_test();
      "ready": ready_test();
      default: fail("bench", {"unknown test ", test});
    endcase

    $display("summary: %0d frames made, %0d sent, %0d frames on the GFP stream, SDRAM model failures %0d", next_tag - 1,
             delivered_count, stream_frames, board.memory.total_failures());
    board.memory.report();
    foreach (failures[check]) $display("check %s failed %0d times", check, failures[check]);
    if (failures.size() == 0 && board.memory.total_failures() == 0) $display("PASS tb_queue_review %s", test);
    else $display("FAIL tb_queue_review %s", test);
    $finish;
  end

endmodule
