// Queue unit testbench: receive streams in, the SDRAM controller and part model behind it, GFP looped back.
module tb_queue;

  // CLOCKS AND RESETS
  logic core_clk, mem_clk;
  tb_clock #(.FREQUENCY_HZ(75.0e6), .OFFSET_PPM(20.0)) core_clock (.clk(core_clk));
  tb_clock #(.FREQUENCY_HZ(100.0e6), .OFFSET_PPM(-30.0), .START_NS(1.3)) memory_clock (.clk(mem_clk));

  // The tests set the requests, and clocked processes drive the resets from them, because Verilator
  // does not settle logic fed by a signal that a suspended task assigns until the next edge.
  logic core_rst = 1, mem_rst = 1;
  bit core_reset_request = 1, mem_reset_request = 1;

  always @(posedge core_clk) core_rst <= core_reset_request;
  always @(posedge mem_clk) mem_rst <= mem_reset_request;

  // UNIT
  logic [1:0]       rx_valid = '0, rx_ready;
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

  // memory side as the unit drives it, and as the controller sees it behind the bench's gates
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

  logic        sdram_command_valid, sdram_command_ready;
  logic        sdram_done_valid, sdram_done_ready;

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
    .command_valid(sdram_command_valid), .command_ready(sdram_command_ready), .command_write, .command_class,
    .command_slot, .command_words, .wdata_valid, .wdata_ready, .wdata, .wdata_level,
    .done_valid(sdram_done_valid), .done_ready(sdram_done_ready), .done_class, .done_slot,
    .rdata_valid, .rdata, .rdata_last, .rdata_class, .rdata_slot, .rdata_space,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .address, .bank, .dqm, .dq_out, .dq_enable, .dq_in
  );

  sdram_board board (.*);

  // GATES
  // A replayed model step lets one command or one completion through at a time.
  bit gated = 0;
  int command_allow = 0, done_allow = 0;

  assign sdram_command_valid = command_valid && (!gated || command_allow > 0);
  assign command_ready = sdram_command_ready && (!gated || command_allow > 0);
  assign done_valid = sdram_done_valid && (!gated || done_allow > 0);
  assign sdram_done_ready = done_ready && (!gated || done_allow > 0);

  always @(posedge mem_clk) begin
    if (sdram_command_valid && sdram_command_ready && gated) command_allow <= command_allow - 1;
    if (done_valid && done_ready && gated) done_allow <= done_allow - 1;
  end

  // CHECKS
  int errors = 0;
  longint core_cycle = 0;

  function automatic void error(string what);
    if (errors < 12) $display("FAIL tb_queue at %0.3f us: %s", $realtime / 1000.0, what);
    errors++;
  endfunction

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // FRAMES
  typedef logic [7:0] bytes_t [$];

  typedef struct {
    int port;
    int class_of;
    int offer_order;                     // per class, in the order offered
    bytes_t bytes;                    // destination address to FCS
  } frame_t;

  frame_t frames [int];               // by tag
  int next_tag = 1;
  int offered [2][8];
  int class_sequence [8];

  function automatic logic [31:0] crc32(bytes_t bytes, int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ ((crc[0] ^ bytes[i][b]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  // The tag sits in the source address, so every frame is known wherever it is seen.
  function automatic int make_frame(int port, int class_of, int length);
    frame_t frame;
    logic [31:0] fcs;
    int tag = next_tag++;
    frame.port = port;
    frame.class_of = class_of;
    frame.offer_order = class_sequence[class_of]++;
    for (int i = 0; i < 6; i++) frame.bytes.push_back(8'h02 + 8'(i));
    for (int i = 3; i >= 0; i--) frame.bytes.push_back(8'(tag >> (8 * i)));
    frame.bytes.push_back(8'(port));
    frame.bytes.push_back(8'(class_of));
    frame.bytes.push_back(8'h88);
    frame.bytes.push_back(8'hB5);
    while (frame.bytes.size() < length - 4) frame.bytes.push_back(8'($urandom));
    fcs = crc32(frame.bytes, length - 4);
    for (int i = 0; i < 4; i++) frame.bytes.push_back(fcs[8 * i +: 8]);
    frames[tag] = frame;
    return tag;
  endfunction

  function automatic int tag_of(bytes_t bytes);
    if (bytes.size() < 10) return 0;
    return {bytes[6], bytes[7], bytes[8], bytes[9]};
  endfunction

  // RECEIVE STREAMS
  // Each port offers a queue of frames as its receive FIFO would: descriptor, then the words.
  int rx_queue [2][$];
  int rx_word [2];
  logic [31:0] rx_words [2][$];
  int rx_gap_percent = 0;

  function automatic void load_next(int port);
    frame_t frame = frames[rx_queue[port][0]];
    int length = frame.bytes.size();
    rx_words[port].push_back({12'h000, 1'(port), 3'(frame.class_of), 16'(length)});
    for (int i = 0; i < length; i += 4) begin
      logic [31:0] word = '0;
      for (int b = 0; b < 4; b++) if (i + b < length) word[31 - 8 * b -: 8] = frame.bytes[i + b];
      rx_words[port].push_back(word);
    end
    offered[port][frame.class_of]++;
    void'(rx_queue[port].pop_front());
  endfunction

  for (genvar port = 0; port < 2; port++) begin : sources
    bit in_frame = 0;                   // the descriptor is visible, so valid must stay high
    always @(posedge core_clk) begin
      if (rx_valid[port] && rx_ready[port]) begin
        void'(rx_words[port].pop_front());
        in_frame = rx_words[port].size() > 0;
      end
      if (rx_words[port].size() == 0 && rx_queue[port].size() > 0) load_next(port);
      if (core_rst && rx_valid[port] && rx_ready[port]) error($sformatf("port %0d frame word taken during core_rst", port));
      rx_valid[port] <= rx_words[port].size() > 0 && (in_frame || $urandom_range(99) >= rx_gap_percent);
      rx_data[port] <= rx_words[port].size() > 0 ? rx_words[port][0] : '0;
      if (rx_words[port].size() > 0) in_frame = 1;
    end
  end

  // MAPPER
  // eth_ready follows the Ethernet bytes of one radio frame (9,375 core cycles) or a random share.
  int mapper_words = 0;               // words a radio frame, 0 for the random share
  int mapper_percent = 70;
  longint eth_words = 0;
  bit stream_started = 0;

  always @(posedge core_clk) begin
    if (mapper_words > 0) eth_ready <= core_cycle % 9375 < mapper_words;
    else eth_ready <= $urandom_range(99) < mapper_percent;
    if (eth_valid) stream_started <= 1;
    if (stream_started && !eth_valid && !core_rst) error("eth_valid dropped in a running GFP stream");
  end

  // GFP REFERENCE
  // The stream is parsed from the specification before any error is planted: core header under
  // 0xB6AB31E0 with its cHEC, payload under the x^43 + 1 scrambler, which runs over payload bytes only.
  typedef enum int {IDLE_HEADER, FRAME_HEADER, PAYLOAD} part_t;

  typedef struct {
    logic [7:0] value;
    part_t part;
    int tag;
    int left;                         // payload bytes after this one
  } line_byte_t;

  line_byte_t line [$];               // taken from the unit, on its way back
  logic [7:0] header_bytes [$];
  logic [42:0] descrambler = '0;
  int payload_left = 0;
  int payload_tag = 0;
  bytes_t payload;
  int gfp_frames = 0, gfp_idles = 0;
  int gfp_sent [8];
  int gfp_order [$];                  // classes in the order the mapper took them

  function automatic logic [15:0] chec(logic [15:0] pli);
    logic [15:0] crc = '0;
    for (int i = 15; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ pli[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  function automatic logic [7:0] descramble(logic [7:0] value);
    logic [7:0] plain;
    for (int b = 7; b >= 0; b--) begin
      plain[b] = value[b] ^ descrambler[42];
      descrambler = {descrambler[41:0], value[b]};
    end
    return plain;
  endfunction

  function automatic void parse_byte(logic [7:0] value);
    line_byte_t item = '{value: value, part: PAYLOAD, tag: 0, left: 0};
    if (payload_left > 0) begin
      payload.push_back(descramble(value));
      payload_left--;
      item.tag = payload_tag;
      item.left = payload_left;
      if (payload_left == 0) check_payload();
    end else begin
      header_bytes.push_back(value);
      item.part = FRAME_HEADER;
      if (header_bytes.size() == 4) begin
        logic [31:0] header = {header_bytes[0], header_bytes[1], header_bytes[2], header_bytes[3]} ^ 32'hB6AB31E0;
        header_bytes.delete();
        if (header[15:0] != chec(header[31:16]))
          error($sformatf("GFP core header %h with a bad cHEC", header));
        else if (header[31:16] == 16'h0) gfp_idles++;
        else if (header[30:16] < 64 || header[30:16] > 2000)
          error($sformatf("GFP frame length %0d outside 64 to 2,000", header[30:16]));
        else begin
          payload_left = header[30:16];
          payload.delete();
          payload_tag = -int'(header[31]) - 1;     // port until the tag is read
        end
        if (header[31:16] == 16'h0)
          for (int i = line.size() - 3; i < line.size(); i++) line[i].part = IDLE_HEADER;
        if (header[31:16] == 16'h0) item.part = IDLE_HEADER;
      end
    end
    line.push_back(item);
  endfunction

  function automatic void check_payload();
    int tag = tag_of(payload);
    int port = -payload_tag - 1;
    gfp_frames++;
    if (!frames.exists(tag)) begin
      error($sformatf("GFP frame of %0d bytes with unknown tag %0d", payload.size(), tag));
      return;
    end
    if (frames[tag].port != port) error($sformatf("GFP frame %0d names port %0d, came in on port %0d", tag, port, frames[tag].port));
    if (payload != frames[tag].bytes) error($sformatf("GFP payload of frame %0d differs from the frame", tag));
    gfp_sent[frames[tag].class_of]++;
    // the reset empties the prefetch FIFO, so a frame read before it must not start after it
    if (reset_at >= 0.0 && read_at.exists(tag) && read_at[tag] < reset_at &&
        $realtime - (payload.size() + 4) * 3.3 > reset_at + 200.0) begin
      sent_from_before_reset++;
      error($sformatf("frame %0d read at %0.3f us was sent after the reset at %0.3f us", tag, read_at[tag] / 1000.0,
                      reset_at / 1000.0));
    end
    gfp_order.push_back(frames[tag].class_of);
    // label the frame's bytes, now that its tag is known
    for (int i = line.size() - payload.size() - 4; i < line.size(); i++) line[i].tag = tag;
  endfunction

  always @(posedge core_clk)
    if (eth_valid && eth_ready && !core_rst) begin
      eth_words++;
      for (int b = 3; b >= 0; b--) parse_byte(eth_data[8 * b +: 8]);
    end

  // LOOPBACK
  // Bytes return to the delineator in chunks of one to four, left-aligned, with planted errors.
  int payload_error_every = 0;        // frames between payload bit errors, 0 for none
  int header_error_every = 0;         // frames between core header bit errors
  int garbage_words = 0;              // words of noise to send once
  int payload_errors [2];             // planted, by port
  int header_errors = 0;
  int frames_seen = 0;
  int line_delay = 2100;              // bytes held back, so a frame's tag is known before its header leaves

  always @(posedge core_clk) begin
    // whole words once a backlog builds, because the mapper can send four bytes every cycle
    automatic int chunk = $urandom_range(99) < 70 || line.size() > line_delay + 256 ? 4 : $urandom_range(3, 1);
    automatic logic [31:0] data = '0;
    automatic int count = 0;
    if (garbage_words > 0) begin
      eth_in_valid <= 1;
      eth_in_data <= $urandom;
      eth_in_count <= 3'd4;
      garbage_words <= garbage_words - 1;
    end else begin
      while (count < chunk && line.size() > line_delay) begin
        automatic line_byte_t item = line.pop_front();
        data[31 - 8 * count -: 8] = plant(item);
        count++;
      end
      eth_in_valid <= count > 0 && !core_rst;
      eth_in_data <= data;
      eth_in_count <= 3'(count);
    end
  end

  int frame_marked = 0;               // tag of the frame that takes the next planted error

  function automatic logic [7:0] plant(line_byte_t item);
    logic [7:0] value = item.value;
    logic [7:0] flip = 8'h01 << $urandom_range(7);
    if (item.part == FRAME_HEADER && item.tag > 0 && item.tag != frame_marked) begin
      frame_marked = item.tag;
      frames_seen++;
      if (header_error_every > 0 && frames_seen % header_error_every == 0) begin
        value ^= flip;
        header_errors++;
        return value;
      end
    end
    // a payload error at least six bytes before the end, so its second bit after the
    // descrambler stays in_frame the same frame
    if (item.part == PAYLOAD && item.left == 40 && payload_error_every > 0 &&
        frames_seen % payload_error_every == 1 && frames.exists(item.tag)) begin
      value ^= flip;
      payload_errors[frames[item.tag].port]++;
      bad_payload[item.tag] = 1;
    end
    return value;
  endfunction

  bit bad_payload [int];

  // DELINEATION STATES
  // An internal probe (0 hunt, 1 presync, 2 sync): sync is entered only from presync.
  int state_entries [3];
  logic [1:0] last_state = 2'd0;

  always @(posedge core_clk) begin
    logic [1:0] state = dut.delineator.state;
    if (state != last_state && !core_rst) begin
      if (state > 2) error($sformatf("delineator in state %0d", state));
      else state_entries[state]++;
      if (state == 2 && last_state != 1) error("delineator entered sync without presync");
      if (state == 1 && last_state != 0) error("delineator entered presync other than from hunt");
    end
    last_state <= state;
  end

  // TRANSMIT SIDE
  bytes_t out_bytes [2];
  real trace_from = 0.0;              // +trace_ns: print the transmit ports for 3 us from then
  int delivered [8];
  int dropped_fcs [2];
  bit delivered_tag [int];
  int last_sequence [8];

  for (genvar port = 0; port < 2; port++) begin : sinks
    always @(posedge core_clk)
      if (wr_valid[port]) begin
        int keep;
        if (trace_from > 0 && $realtime > trace_from && $realtime < trace_from + 3000.0)
          $display("trace %0.3f port %0d first %b last %b bytes %0d good %b data %h", $realtime / 1000.0, port,
                   wr_first[port], wr_last[port], wr_last_bytes[port], wr_good[port], wr_data[port]);
        if (wr_first[port]) out_bytes[port].delete();
        keep = wr_last[port] ? (wr_last_bytes[port] == 0 ? 4 : int'(wr_last_bytes[port])) : 4;
        for (int b = 0; b < keep; b++) out_bytes[port].push_back(wr_data[port][31 - 8 * b -: 8]);
        if (wr_last[port]) finish_frame(port);
      end
  end

  function automatic void finish_frame(int port);
    int tag = tag_of(out_bytes[port]);
    frame_t frame;
    bytes_t expected;
    if (trace_from > 0) $display("sent %0.3f port %0d tag %0d bytes %0d good %b", $realtime / 1000.0, port, tag,
                                 out_bytes[port].size(), wr_good[port]);
    if (!wr_good[port]) begin
      dropped_fcs[port]++;
      if (frames.exists(tag) && !bad_payload.exists(tag) && header_error_every == 0 && garbage_words == 0)
        error($sformatf("frame %0d dropped at port %0d without a planted error", tag, port));
      return;
    end
    if (!frames.exists(tag)) begin
      error($sformatf("port %0d sent %0d bytes with unknown tag %0d", port, out_bytes[port].size(), tag));
      return;
    end
    frame = frames[tag];
    expected = frame.bytes[0:frame.bytes.size() - 5];
    if (frame.port != port) error($sformatf("frame %0d of port %0d sent on port %0d", tag, frame.port, port));
    if (out_bytes[port] != expected)
      error($sformatf("frame %0d sent with %0d bytes differing from its %0d", tag, out_bytes[port].size(), expected.size()));
    if (bad_payload.exists(tag)) error($sformatf("frame %0d with a planted payload error sent as good", tag));
    if (delivered_tag.exists(tag)) error($sformatf("frame %0d sent twice", tag));
    if (!admission_position.exists(tag)) error($sformatf("frame %0d sent but never written to the SDRAM", tag));
    else if (admission_position[tag] <= last_sequence[frame.class_of])
      error($sformatf("class %0d frame %0d sent after a frame admitted later", frame.class_of, tag));
    else last_sequence[frame.class_of] = admission_position[tag];
    delivered_tag[tag] = 1;
    delivered[frame.class_of]++;
  endfunction

  // MEMORY SIDE
  // Every slot moves free, being written, committed, being read, free, as the pipeline note gives.
  typedef enum int {FREE, WRITING, COMMITTED, READING} slot_state_t;
  slot_state_t slot_state [int];
  int slot_tag [int];
  real read_at [int];                 // when each frame's read was issued
  real reset_at = -1.0;               // start of the last mem_clk reset
  int sent_from_before_reset = 0;
  longint committed_at [int];         // mem_clk cycle of the completion
  longint memory_cycle = 0;

  typedef struct {int class_of; int slot; int words;} write_t;
  write_t writes [$];
  write_t write_log [$];
  int reads_before_done = 0;
  logic [31:0] write_words [$];
  int admitted [2][8];
  bit admitted_tag [int];
  int admission_position [int];       // place of each frame in its ring's admission order
  int ring_admissions [8];
  int reads_issued = 0, reads_returned = 0, max_in_flight = 0;
  int frames_popped = 0;              // frames whose last payload byte the mapper has taken
  int writes_by_class [8];
  int refused_below [8];              // admissions seen while total occupancy was at or above the threshold
  int lowest_refusal_total [8];

  function automatic int slot_key(int class_of, int slot);
    return class_of * 2048 + slot;
  endfunction

  always @(posedge mem_clk) begin
    memory_cycle <= memory_cycle + 1;
    if (mem_rst) begin
      slot_state.delete();
      writes.delete();
      write_words.delete();
    end else begin
      if (sdram_command_valid && sdram_command_ready) take_command();
      if (wdata_valid && wdata_ready) take_write_word(wdata);
      if (done_valid && done_ready) begin
        automatic int k = slot_key(done_class, done_slot);
        if (!slot_state.exists(k) || slot_state[k] != WRITING)
          error($sformatf("completion of class %0d slot %0d, which is not being written", done_class, done_slot));
        slot_state[k] = COMMITTED;
        committed_at[k] = memory_cycle;
      end
      if (rdata_valid && rdata_last) begin
        automatic int k = slot_key(rdata_class, rdata_slot);
        if (!slot_state.exists(k) || slot_state[k] != READING)
          error($sformatf("read data of class %0d slot %0d, which is not being read", rdata_class, rdata_slot));
        slot_state[k] = FREE;
        reads_returned++;
      end
    end
  end

  function automatic void take_command();
    int k = slot_key(command_class, command_slot);
    slot_state_t state = slot_state.exists(k) ? slot_state[k] : FREE;
    if (command_write) begin
      if (state != FREE) error($sformatf("write of class %0d slot %0d in state %s", command_class, command_slot, state.name()));
      if (command_words < 17 || command_words > 501) error($sformatf("write of %0d words", command_words));
      slot_state[k] = WRITING;
      writes.push_back('{class_of: command_class, slot: command_slot, words: command_words});
      write_log.push_back('{class_of: command_class, slot: command_slot, words: command_words});
      writes_by_class[command_class]++;
    end else begin
      if (state != COMMITTED) begin
        error($sformatf("read of class %0d slot %0d in state %s", command_class, command_slot, state.name()));
        reads_before_done++;
      end
      if (command_words != 0) error($sformatf("read with %0d words", command_words));
      slot_state[k] = READING;
      if (slot_tag.exists(k)) read_at[slot_tag[k]] = $realtime;
      check_priority(command_class);
      reads_issued++;
      // the count is lost with the prefetch FIFO at a memory reset
      if (!lost_rings && reads_issued - frames_popped > max_in_flight) max_in_flight = reads_issued - frames_popped;
    end
  endfunction

  // A read of class c while a higher class has held a committed frame for 20 us breaks strict
  // priority. The margin covers a read decided before that commit and queued behind long writes,
  // so the exact order is checked at the mapper instead (priority test).
  function automatic void check_priority(int class_of);
    foreach (slot_state[k])
      if (slot_state[k] == COMMITTED && k / 2048 > class_of && memory_cycle - committed_at[k] > 2000) begin
        error($sformatf("class %0d read while class %0d slot %0d has been committed for %0d cycles", class_of,
                        k / 2048, k % 2048, memory_cycle - committed_at[k]));
        return;
      end
  endfunction

  function automatic void take_write_word(logic [31:0] word);
    if (writes.size() == 0) begin
      error("write data without a write command");
      return;
    end
    write_words.push_back(word);
    if (write_words.size() == writes[0].words) begin
      write_t write = writes.pop_front();
      bytes_t bytes;
      int tag, length = write_words[0][15:0];
      for (int i = 1; i < write_words.size(); i++)
        for (int b = 0; b < 4; b++) bytes.push_back(write_words[i][31 - 8 * b -: 8]);
      tag = tag_of(bytes);
      if (!frames.exists(tag)) error($sformatf("class %0d slot %0d written with unknown tag %0d", write.class_of, write.slot, tag));
      else begin
        frame_t frame = frames[tag];
        bytes = bytes[0:length - 1];
        if (write_words[0][19:16] != {1'(frame.port), 3'(frame.class_of)} || length != frame.bytes.size())
          error($sformatf("frame %0d written with descriptor %h", tag, write_words[0]));
        if (bytes != frame.bytes) error($sformatf("frame %0d written with other bytes", tag));
        if (write.class_of != frame.class_of) error($sformatf("frame %0d of class %0d in ring %0d", tag, frame.class_of, write.class_of));
        if (admitted_tag.exists(tag)) error($sformatf("frame %0d written twice", tag));
        admitted_tag[tag] = 1;
        admitted[frame.port][frame.class_of]++;
        admission_position[tag] = ring_admissions[frame.class_of]++;
        slot_tag[slot_key(write.class_of, write.slot)] = tag;
      end
      write_words.delete();
    end
  endfunction

  // the prefetch credit, from the mapper's side: a frame leaves the prefetch FIFO before its last byte is sent
  always @(posedge core_clk)
    if (eth_valid && eth_ready && payload_left > 0 && payload_left <= 4) frames_popped <= frames_popped + 1;

  // OCCUPANCY
  int max_total = 0;
  bit lost_rings = 0;                 // a mem_clk reset has declared the rings lost

  always @(posedge core_clk) begin
    if (total_slots > max_total) max_total <= total_slots;
    // an internal probe: the manager flags a completion that does not match its commit pointer
    if (dut.manager.commit_fault) error("the queue manager saw a completion out of order");
  end

  // COUNTERS
  longint counted [512];
  int count_percent = 80;

  always @(posedge core_clk) begin
    if (count_valid && count_ready) counted[count_index] += count_amount;
    count_ready <= $urandom_range(99) < count_percent;
  end

  function automatic void expect_count(int index, longint value, string what);
    if (counted[index] != value)
      error($sformatf("counter 0x%03h (%s) rose by %0d, expected %0d", 12'h200 + index, what, counted[index], value));
  endfunction

  // The unit counts only admission refusals, FCS errors, ring losses and delineation events.
  function automatic void check_counter_set();
    for (int i = 0; i < 512; i++) begin
      bit own = (i >= 9'h190 && i < 9'h198) || (i >= 9'h1B0 && i < 9'h1B8) || i == 9'h198 || i == 9'h1B8 ||
                (i >= 9'h1C0 && i <= 9'h1C9);
      if (counted[i] != 0 && !own) error($sformatf("counter 0x%03h rose by %0d, the unit does not own it", 12'h200 + i, counted[i]));
    end
  endfunction

  function automatic void check_clean_line();
    expect_count(9'h198, 0, "port 0 FCS errors");
    expect_count(9'h1B8, 0, "port 1 FCS errors");
    expect_count(9'h1C8, 0, "losses of delineation");
    expect_count(9'h1C9, 0, "bad cHEC in sync");
    for (int c = 0; c < 8; c++) expect_count(9'h1C0 + c, 0, $sformatf("class %0d lost by a reset", c));
  endfunction

  // Refusals by port and class must make up every frame offered and not admitted.
  function automatic void check_admission_counts();
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 8; c++)
        expect_count(9'h180 + 32 * k + 16 + c, offered[k][c] - admitted[k][c],
                     $sformatf("port %0d class %0d refused at admission", k, c));
  endfunction

  // PHASES
  task automatic start(int threshold_mb [8], bit wait_memory = 1);
    for (int c = 0; c < 8; c++) class_threshold[c] = 6'(threshold_mb[c]);
    repeat (8) @(posedge core_clk);
    core_reset_request = 0;
    repeat (4) @(posedge mem_clk);
    mem_reset_request = 0;
    wait (rings_ready);
    $display("rings ready %0.1f us after the resets", $realtime / 1000.0);
    if (wait_memory) wait_power_up();
  endtask

  task automatic wait_power_up();
    int sequences = board.memory.initializations;
    while (board.memory.initializations == sequences) @(posedge mem_clk);
    repeat (20) @(posedge mem_clk);
  endtask

  task automatic offer(int port, int class_of, int length);
    rx_queue[port].push_back(make_frame(port, class_of, length));
  endtask

  task automatic offer_random(int count, int low_class = 0, int high_class = 7);
    for (int n = 0; n < count; n++) begin
      int length = $urandom_range(99) < 20 ? ($urandom_range(1) ? 64 : 2000) : $urandom_range(2000, 64);
      offer($urandom_range(1), $urandom_range(high_class, low_class), length);
    end
  endtask

  task automatic wait_drained(int limit_us);
    real start_ns = $realtime;
    while ((rx_queue[0].size() + rx_queue[1].size() + rx_words[0].size() + rx_words[1].size() > 0 ||
            total_slots != 0 || frames_on_line()) && $realtime - start_ns < limit_us * 1000.0)
      repeat (50) @(posedge core_clk);
    repeat (3000) @(posedge core_clk);
    if ($realtime - start_ns >= limit_us * 1000.0)
      error($sformatf("not drained after %0d us: %0d slots in use, %0d and %0d frames waiting", limit_us,
                      total_slots, rx_queue[0].size(), rx_queue[1].size()));
  endtask

  // After a memory reset a frame offered is refused, sent or lost with the rings: a frame the
  // manager admitted may never have reached the SDRAM, so only the sums are exact.
  function automatic void check_reset_counts();
    for (int c = 0; c < 8; c++) begin
      longint refused = counted[9'h190 + c] + counted[9'h1B0 + c];
      longint lost = counted[9'h1C0 + c];
      int seen = admitted[0][c] + admitted[1][c];
      if (offered[0][c] + offered[1][c] != refused + lost + delivered[c])
        error($sformatf("class %0d: %0d offered, %0d refused, %0d lost and %0d sent", c, offered[0][c] + offered[1][c],
                        refused, lost, delivered[c]));
      if (lost < seen - delivered[c])
        error($sformatf("class %0d: %0d written to the SDRAM and not sent, %0d counted lost", c, seen - delivered[c], lost));
    end
  endfunction

  // The last bytes may be the start of a core header not yet complete.
  function automatic bit frames_on_line();
    for (int i = 0; i < line.size() - 3; i++) if (line[i].part != IDLE_HEADER) return 1;
    return payload_left > 0;
  endfunction

  function automatic void check_all_delivered();
    for (int c = 0; c < 8; c++) begin
      int sum = admitted[0][c] + admitted[1][c];
      if (delivered[c] != sum) error($sformatf("class %0d: %0d admitted, %0d sent", c, sum, delivered[c]));
    end
  endfunction

  int default_thresholds [8] = '{16, 18, 20, 22, 24, 26, 28, 30};

  // TRAFFIC
  task automatic traffic_test();
    start(default_thresholds, 0);
    offer_random(600);
    wait_drained(20000);
    check_all_delivered();
    check_admission_counts();
    check_clean_line();
    // a frame may leave the prefetch FIFO some words before the mapper takes its end, so one more
    // than the credit can be seen here; the priority test measures the credit itself
    if (max_in_flight > 3) error($sformatf("%0d frames read or prefetched at once, the credit is two", max_in_flight));
  endtask

  // ERRORS
  task automatic error_test();
    start(default_thresholds);
    payload_error_every = 7;
    offer_random(200);
    wait_drained(20000);
    expect_count(9'h198, payload_errors[0], "port 0 FCS errors");
    expect_count(9'h1B8, payload_errors[1], "port 1 FCS errors");
    if (dropped_fcs[0] != payload_errors[0] || dropped_fcs[1] != payload_errors[1])
      error($sformatf("%0d and %0d frames dropped for FCS, %0d and %0d payload errors planted", dropped_fcs[0],
                      dropped_fcs[1], payload_errors[0], payload_errors[1]));
    $display("payload errors: %0d and %0d planted, frames dropped %0d and %0d", payload_errors[0], payload_errors[1],
             dropped_fcs[0], dropped_fcs[1]);

    // core header errors: each loses delineation once, with its frame and at most the next
    payload_error_every = 0;
    header_error_every = 9;
    begin
      int delivered_before = delivered_total();
      int admitted_before = admitted_total();
      offer_random(200);
      wait_drained(20000);
      header_error_every = 0;
      expect_count(9'h1C8, header_errors, "losses of delineation");
      expect_count(9'h1C9, header_errors, "bad cHEC in sync");
      if ((admitted_total() - admitted_before) - (delivered_total() - delivered_before) > 2 * header_errors)
        error($sformatf("%0d frames lost to %0d header errors", (admitted_total() - admitted_before) -
                        (delivered_total() - delivered_before), header_errors));
      $display("header errors: %0d planted, %0d frames lost", header_errors,
               (admitted_total() - admitted_before) - (delivered_total() - delivered_before));
    end

    // noise: hunt until two good headers follow each other, then frames flow again
    garbage_words = 400;
    repeat (1000) @(posedge core_clk);
    begin
      int delivered_before = delivered_total();
      offer_random(40);
      wait_drained(5000);
      if (delivered_total() - delivered_before < 38) error($sformatf("only %0d of 40 frames sent after noise", delivered_total() - delivered_before));
      if (dut.delineator.state != 2) error($sformatf("delineator in state %0d after the noise, expected sync", dut.delineator.state));
    end
    // the first sync after reset, one per header error and at least one after the noise
    if (state_entries[2] < header_errors + 2 || state_entries[0] < header_errors + 1)
      error($sformatf("%0d entries into hunt and %0d into sync for %0d header errors and the noise", state_entries[0],
                      state_entries[2], header_errors));
    $display("delineation: %0d entries into hunt, %0d into presync, %0d into sync", state_entries[0], state_entries[1],
             state_entries[2]);
  endtask

  // PRIORITY AND PREFETCH CREDIT
  // With the mapper stopped every frame is committed before any is sent, so after the frames
  // already read ahead the mapper must see the classes in falling order.
  task automatic priority_test();
    int ahead;
    start(default_thresholds);
    mapper_percent = 0;
    for (int n = 0; n < 80; n++) offer($urandom_range(1), $urandom_range(7), $urandom_range(300, 64));
    while (writes_by_class.sum() != 80) @(posedge core_clk);
    repeat (4000) @(posedge core_clk);
    ahead = reads_issued;
    if (ahead > 2) error($sformatf("%0d frames read while the mapper was stopped, the prefetch credit is two", ahead));
    mapper_percent = 100;
    wait_drained(5000);
    for (int i = ahead + 1; i < gfp_order.size(); i++)
      if (gfp_order[i] > gfp_order[i - 1]) begin
        error($sformatf("frame %0d to the mapper is of class %0d after class %0d", i, gfp_order[i], gfp_order[i - 1]));
        break;
      end
    $display("priority: %0d frames read ahead with the mapper stopped, then %0d frames in class order", ahead,
             gfp_order.size() - ahead);
    check_all_delivered();
    check_admission_counts();
    check_clean_line();
  endtask

  // ADMISSION
  // Class 0 floods first at 50 Mb/s: it is refused once the total reaches its threshold, and
  // class 7 offered on top is admitted until the total reaches its own.
  task automatic admission_test();
    int thresholds [8] = default_thresholds;
    int class0_admitted, class7_admitted, phase1_total, phase2_class0;
    thresholds[0] = 2;
    thresholds[7] = 3;
    start(thresholds);
    mapper_words = 47;
    for (int n = 0; n < 1200; n++) offer(0, 0, 64);
    while (rx_queue[0].size() + rx_words[0].size() > 0) @(posedge core_clk);
    repeat (2000) @(posedge core_clk);
    class0_admitted = admitted[0][0];
    phase1_total = max_total;
    max_total = 0;
    for (int n = 0; n < 800; n++) begin
      offer(1, 7, 64);
      if (n % 4 == 0) offer(0, 0, 64);
    end
    while (rx_queue[0].size() + rx_queue[1].size() + rx_words[0].size() + rx_words[1].size() > 0) @(posedge core_clk);
    repeat (2000) @(posedge core_clk);
    class7_admitted = admitted[1][7];
    phase2_class0 = admitted[0][0] - class0_admitted;
    $display("admission: class 0 %0d of 1200 admitted, total at most %0d; class 7 %0d of 800 admitted, total at most %0d, class 0 %0d more",
             class0_admitted, phase1_total, class7_admitted, max_total, phase2_class0);
    if (phase1_total != 2 * 512) error($sformatf("class 0 filled the total to %0d slots, its threshold is 1,024", phase1_total));
    if (class0_admitted < 1024) error($sformatf("only %0d class 0 frames admitted below its threshold", class0_admitted));
    if (max_total != 3 * 512) error($sformatf("class 7 filled the total to %0d slots, its threshold is 1,536", max_total));
    if (class7_admitted < 512) error($sformatf("only %0d class 7 frames admitted above class 0's threshold", class7_admitted));
    if (phase2_class0 != 0) error($sformatf("%0d class 0 frames admitted above its threshold", phase2_class0));
    mapper_words = 0;
    mapper_percent = 100;
    wait_drained(20000);
    check_all_delivered();
    check_admission_counts();
    check_clean_line();
  endtask

  // MEMORY RESET
  // mem_clk alone is reset in mid-traffic while both ports keep offering, so an enqueue waits
  // in the first cycle after. Every admitted frame is either sent or counted lost by class.
  task automatic reset_test();
    int sent_before;
    real released;
    start(default_thresholds);
    offer_random(400);
    while (delivered_total() < 60) @(posedge core_clk);
    // the mapper pauses first, so the prefetch FIFO holds its two frames when the rings are lost
    mapper_percent = 0;
    repeat (3000) @(posedge core_clk);
    sent_before = delivered_total();
    $display("reset: %0d frames read ahead when mem_clk is reset", reads_issued - frames_popped);
    @(posedge mem_clk);
    mem_reset_request = 1;
    reset_at = $realtime;
    lost_rings = 1;
    repeat (16) @(posedge mem_clk);
    mem_reset_request = 0;
    mapper_percent = 70;
    released = $realtime;
    wait (rings_ready);
    wait_power_up();
    $display("reset: rings ready again %0.2f us after the reset ended, %0d frames sent before it",
             ($realtime - released) / 1000.0, sent_before);
    wait_drained(30000);
    check_reset_counts();
    if (delivered_total() - sent_before < 100) error($sformatf("only %0d frames sent after the reset", delivered_total() - sent_before));
  endtask

  // MODEL CASES
  // A case file is replayed step by step: an arrival offers a 64-byte frame of the model's
  // queue (0 for class 0, 1 for class 7), a memory cycle lets one command through, a completion
  // passes when the model's core sees it, and a memory reset is a mem_clk reset. The model's own
  // variables are not compared, because the RTL reaches them in other cycles.
  typedef struct {string kind; int arrival; bit see_done; bit pop;} step_t;

  function automatic bit read_case(string path, output step_t steps [$], output string run);
    int file = $fopen(path, "r");
    string text;
    bit ended = 0;
    if (file == 0) begin
      error($sformatf("case %s cannot be opened", path));
      return 0;
    end
    while ($fgets(text, file)) begin
      int number, arrival;
      string kind, first, rest;
      if (text.len() > 0 && text[text.len() - 1] == "\n") text = text.substr(0, text.len() - 2);
      if (text == "" || text[0] == "#") continue;
      if (text.substr(0, 1) == "  ") continue;                   // the model's variables
      if ($sscanf(text, "run %s", first) == 1) run = first;
      else if ($sscanf(text, "settings %s", first) == 1) ;
      else if (text.len() > 9 && text.substr(0, 8) == "property ") ;
      else if (text == "end") ended = 1;
      else if ($sscanf(text, "step %d %s", number, kind) == 2) begin
        step_t step = '{kind: kind, arrival: 2, see_done: 0, pop: 0};
        if (kind == "core_cycle") begin
          string done_text, data_text, pop_text;
          if ($sscanf(text, "step %d core_cycle arrival=%d see_done=%s see_data=%s pop=%s", number, arrival,
                      done_text, data_text, pop_text) != 5) begin
            error($sformatf("case %s: unparsed step: %s", path, text));
            return 0;
          end
          step.arrival = arrival;
          step.see_done = done_text == "true";
          step.pop = pop_text == "true";
        end else if (kind != "start" && kind != "memory_cycle" && kind != "memory_reset" && kind != "early_completion") begin
          error($sformatf("case %s: unknown step kind %s", path, kind));
          return 0;
        end
        steps.push_back(step);
      end else begin
        error($sformatf("case %s: unparsed line: %s", path, text));
        return 0;
      end
    end
    $fclose(file);
    if (!ended) error($sformatf("case %s has no end line", path));
    return ended;
  endfunction

  int taken_before_reset = 0;

  task automatic replay_test(string path);
    step_t steps [$];
    string run;
    int port = 0;
    int first_slots [$];
    if (!read_case(path, steps, run)) return;
    gated = 1;
    mapper_percent = 0;
    start(default_thresholds);
    for (int i = 0; i < steps.size(); i++) begin
      step_t step = steps[i];
      case (step.kind)
        "core_cycle": begin
          if (step.arrival != 2) begin
            offer(port, step.arrival == 0 ? 0 : 7, 64);
            port ^= 1;
          end
          // arrivals of consecutive model cycles are offered together, one on each port
          if (!(i + 1 < steps.size() && steps[i + 1].kind == "core_cycle" && steps[i + 1].arrival != 2 &&
                step.arrival != 2)) begin
            if (step.see_done) done_allow++;
            mapper_percent = step.pop ? 100 : 0;
            repeat (60) @(posedge core_clk);
          end
        end
        "memory_cycle": begin
          int allowed = command_allow;
          command_allow++;
          // a completion that the model holds in its FIFO across a reset must be in the crossing FIFO
          if (i + 1 < steps.size() && steps[i + 1].kind == "memory_reset") done_allow++;
          for (int wait_cycles = 0; wait_cycles < 2000 && command_allow > allowed; wait_cycles++) @(posedge mem_clk);
          if (command_allow > allowed) error($sformatf("step %0d: no command to let through", i));
          repeat (40) @(posedge mem_clk);
        end
        "memory_reset": begin
          taken_before_reset = offered[0][0] + offered[1][0] - counted[9'h190] - counted[9'h1B0];
          for (int wait_cycles = 0; wait_cycles < 2000 && done_allow > 0; wait_cycles++) @(posedge mem_clk);
          if (done_allow > 0) error($sformatf("step %0d: no completion before the reset", i));
          mem_reset_request = 1;
          reset_at = $realtime;
          lost_rings = 1;
          repeat (16) @(posedge mem_clk);
          mem_reset_request = 0;
          wait (rings_ready);
          wait_power_up();
        end
        default: ;
      endcase
    end
    gated = 0;
    mapper_percent = 100;
    wait_drained(10000);
    foreach (write_log[i]) if (write_log[i].class_of == 0) first_slots.push_back(write_log[i].slot);

    // the outcome the test plan names
    case (run)
      "queue-no-bypass":
        if (first_slots.size() < 2 || first_slots[0] == first_slots[1])
          error($sformatf("two class 0 frames in consecutive cycles took slots %p", first_slots));
      "queue-no-commit-check", "queue-early-completion":
        if (reads_before_done > 0) error("a read was issued before the completion of its slot");
      "queue-half-reset":
        if (counted[9'h1C0] != taken_before_reset || taken_before_reset == 0)
          error($sformatf("%0d class 0 frames counted lost, %0d were admitted before the reset", counted[9'h1C0],
                          taken_before_reset));
      default: error($sformatf("case %s names an unknown run %s", path, run));
    endcase

    // then ordinary traffic, with an enqueue waiting from the first cycle
    offer_random(20);
    wait_drained(10000);
    check_reset_counts();
    $display("replay %s (%s): %0d steps, class 0 slots %p, %0d frames sent", path, run, steps.size(), first_slots,
             delivered_total());
  endtask

  function automatic int delivered_total();
    int sum = 0;
    foreach (delivered[c]) sum += delivered[c];
    return sum;
  endfunction

  function automatic int admitted_total();
    int sum = 0;
    for (int k = 0; k < 2; k++) foreach (admitted[k][c]) sum += admitted[k][c];
    return sum;
  endfunction

  initial begin
    string test = "traffic";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("trace_ns=%f", trace_from));
    for (int c = 0; c < 8; c++) begin
      last_sequence[c] = -1;
      lowest_refusal_total[c] = 1 << 20;
    end

    case (test)
      "traffic": traffic_test();
      "errors": error_test();
      "priority": priority_test();
      "admission": admission_test();
      "reset": reset_test();
      "no_bypass", "read_passes_commit", "memory_reset_replay", "early_completion": replay_test({"tests/cases/queue/", test, ".case"});
      "case": begin
        string path;
        if ($value$plusargs("case=%s", path)) replay_test(path);
        else error("test case needs +case=PATH");
      end
      default: error($sformatf("unknown test %s", test));
    endcase

    check_counter_set();
    $display("summary: %0d GFP frames and %0d idles sent, %0d admitted, %0d delivered, %0d words to the mapper, at most %0d frames read ahead",
             gfp_frames, gfp_idles, admitted_total(), delivered_total(), eth_words, max_in_flight);
    board.memory.report();
    if (errors + board.memory.total_failures() == 0) $display("PASS tb_queue %s", test);
    else $display("FAIL tb_queue %s: %0d bench errors, %0d model failures", test, errors, board.memory.total_failures());
    $finish;
  end

endmodule
