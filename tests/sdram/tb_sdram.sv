// SDRAM controller testbench: whole frames through the memory-side ports into the part model.
module tb_sdram;

  logic mem_clk;
  tb_clock #(.FREQUENCY_HZ(100.0e6)) clock (.clk(mem_clk));

  // The tests set the request, and a clocked process drives the reset from it, because Verilator
  // does not settle logic fed by a signal that a suspended task assigns until the next edge.
  logic mem_rst = 1;
  bit mem_reset_request = 1;

  always @(posedge mem_clk) mem_rst <= mem_reset_request;

  // MEMORY SIDE
  logic        command_valid = 0, command_ready, command_write = 0;
  logic [2:0]  command_class = '0;
  logic [10:0] command_slot = '0;
  logic [8:0]  command_words = '0;
  logic        wdata_valid, wdata_ready;
  logic [31:0] wdata;
  logic [9:0]  wdata_level;
  logic        done_valid, done_ready = 0;
  logic [2:0]  done_class;
  logic [10:0] done_slot;
  logic        rdata_valid, rdata_last;
  logic [31:0] rdata;
  logic [2:0]  rdata_class;
  logic [10:0] rdata_slot;
  logic [9:0]  rdata_space;

  // PADS
  logic        cke, cs_n, ras_n, cas_n, we_n, dq_enable;
  logic [12:0] address;
  logic [1:0]  bank;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  sdram_controller dut (.clk(mem_clk), .rst(mem_rst), .initialized(), .*);
  sdram_board board (.*);

  // CHECKS
  int errors = 0;
  longint cycle = 0;

  function automatic void error(string what);
    if (errors < 10) $display("FAIL tb_sdram at %0.3f us (cycle %0d): %s", $realtime / 1000.0, cycle, what);
    errors++;
  endfunction

  longint reset_cycle = 0;

  always @(posedge mem_clk) begin
    cycle <= cycle + 1;
    if (!mem_rst) reset_cycle <= cycle + 1;
  end

  // FRAMES
  typedef logic [31:0] words_t [$];

  words_t image [int];                // slot contents the bench wrote, by class * 2048 + slot
  int version [int];
  bit pending_write [int];            // written and not yet done
  words_t read_frames [$];            // what each read in flight must return

  function automatic int key(int ring, int slot);
    return ring * 2048 + slot;
  endfunction

  // Word count w covers 4 (w - 1) - 3 to 4 (w - 1) bytes, within the 64 to 2,000 of a frame.
  function automatic words_t make_frame(int ring, int words);
    words_t frame;
    int low = 4 * (words - 1) - 3;
    int length = $urandom_range(4 * (words - 1), low < 64 ? 64 : low);
    frame.push_back({12'h000, 1'($urandom), 3'(ring), 16'(length)});
    for (int i = 1; i < words; i++) frame.push_back($urandom);
    return frame;
  endfunction

  // COMMAND SOURCE
  typedef struct {
    bit write;
    int ring;
    int slot;
    int words;
    int version;                      // writes of the slot before this request
  } request_t;

  request_t requests [$];             // waiting to be offered
  logic [31:0] feed [$];              // write data not yet in the write FIFO, in command order
  logic [31:0] write_fifo [$];
  int       feed_percent = 100;       // chance per cycle that words enter the write FIFO
  int       feed_words = 1;           // words a cycle when they do
  localparam int WRITE_FIFO_DEPTH = 1023;

  request_t expect_done [$];
  request_t expect_read [$];
  int read_word = 0;                  // next word of the read in progress

  // Requests are offered during a reset too, so the first cycle after it finds one waiting.
  always @(posedge mem_clk) begin
    if (mem_rst && command_valid && command_ready) error("command taken during mem_rst");
    if (command_valid && command_ready) begin
      automatic request_t taken = requests.pop_front();
      if (taken.write) expect_done.push_back(taken);
      else expect_read.push_back(taken);
    end
    command_valid <= requests.size() > 0;
    if (requests.size() > 0) begin
      command_write <= requests[0].write;
      command_class <= 3'(requests[0].ring);
      command_slot <= 11'(requests[0].slot);
      command_words <= requests[0].write ? 9'(requests[0].words) : 9'd0;
    end
  end

  // The write FIFO stands for the queue unit's write data FIFO. Its level counts every word it
  // holds, the one at wdata included, and its outputs change only after the edge.
  initial {wdata_valid, wdata, wdata_level} = '0;

  always @(posedge mem_clk) begin
    if (wdata_valid && wdata_ready) void'(write_fifo.pop_front());
    if (mem_rst && wdata_valid && wdata_ready)
      error($sformatf("write data word taken during mem_rst, %0d cycles after it rose", cycle - reset_cycle));
    if (!mem_rst && $urandom_range(99) < feed_percent)
      for (int i = 0; i < feed_words && feed.size() > 0 && write_fifo.size() < WRITE_FIFO_DEPTH; i++)
        write_fifo.push_back(feed.pop_front());
    wdata_valid <= write_fifo.size() > 0;
    wdata <= write_fifo.size() > 0 ? write_fifo[0] : '0;
    wdata_level <= 10'(write_fifo.size());
  end

  // The layout is checked against the part's own storage once a slot has been read back, because
  // the last burst of a write reaches the part some cycles after its completion.
  function automatic void check_layout(request_t request);
    words_t frame = image[key(request.ring, request.slot)];
    logic [11:0] row = 12'(request.ring * 512 + request.slot / 4);
    int wrong = 0;
    for (int i = 0; i < frame.size(); i++)
      if (board.memory.peek(2'(request.slot % 4), row, 9'(i)) !== frame[i]) begin
        wrong++;
        if (wrong <= 3) error($sformatf("ring %0d slot %0d word %0d of %0d not at bank %0d row %0d: part holds %h, written %h",
                        request.ring, request.slot, i, frame.size(), request.slot % 4, row,
                        board.memory.peek(2'(request.slot % 4), row, 9'(i)), frame[i]));
      end
  endfunction

  // COMPLETIONS
  int done_percent = 100;
  longint dones = 0;
  longint last_done_cycle = 0;

  always @(posedge mem_clk) begin
    if (mem_rst && done_valid) error("done_valid during mem_rst");
    if (done_valid && done_ready) begin
      if (expect_done.size() == 0) error($sformatf("completion of ring %0d slot %0d without a write", done_class, done_slot));
      else begin
        automatic request_t request = expect_done.pop_front();
        if (done_class != 3'(request.ring) || done_slot != 11'(request.slot))
          error($sformatf("completion of ring %0d slot %0d, expected ring %0d slot %0d", done_class, done_slot,
                          request.ring, request.slot));
        pending_write.delete(key(request.ring, request.slot));
      end
      dones++;
      last_done_cycle = cycle;
    end
    done_ready <= $urandom_range(99) < done_percent;
  end

  // READ DATA
  int drain_percent = 100;
  int read_fifo = 0;                  // words in the reader's FIFO
  localparam int READ_FIFO_DEPTH = 1023;
  longint words_returned = 0;
  longint frames_returned = 0;
  longint last_read_cycle = 0;

  assign rdata_space = 10'(READ_FIFO_DEPTH - read_fifo);

  always @(posedge mem_clk) begin
    automatic int fill = read_fifo;
    if (mem_rst && rdata_valid) error("rdata_valid during mem_rst");
    if (fill > 0 && $urandom_range(99) < drain_percent) fill--;
    if (rdata_valid) begin
      if (fill >= READ_FIFO_DEPTH) error("read data with the read FIFO full");
      else fill++;
      check_read_word();
    end
    read_fifo <= mem_rst ? 0 : fill;
  end

  function automatic void check_read_word();
    request_t request;
    words_t frame;
    if (expect_read.size() == 0) begin
      error($sformatf("read word %h without a read", rdata));
      return;
    end
    request = expect_read[0];
    frame = read_frames[0];
    if (read_word < frame.size() && rdata !== frame[read_word])
      error($sformatf("ring %0d slot %0d word %0d read %h, written %h", request.ring, request.slot, read_word,
                      rdata, frame[read_word]));
    if (rdata_last != (read_word == frame.size() - 1))
      error($sformatf("ring %0d slot %0d word %0d of %0d with last %b", request.ring, request.slot, read_word,
                      frame.size(), rdata_last));
    if (rdata_last && (rdata_class != 3'(request.ring) || rdata_slot != 11'(request.slot)))
      error($sformatf("last word names ring %0d slot %0d, expected ring %0d slot %0d", rdata_class, rdata_slot,
                      request.ring, request.slot));
    words_returned++;
    read_word++;
    if (rdata_last || read_word > frame.size()) begin
      if (request.version == version[key(request.ring, request.slot)] &&
          !pending_write.exists(key(request.ring, request.slot)))
        check_layout(request);
      void'(expect_read.pop_front());
      void'(read_frames.pop_front());
      read_word = 0;
      frames_returned++;
      last_read_cycle = cycle;
    end
  endfunction

  // TRAFFIC
  function automatic void write_frame(int ring, int slot, int words);
    words_t frame = make_frame(ring, words);
    int k = key(ring, slot);
    image[k] = frame;
    version[k] = version.exists(k) ? version[k] + 1 : 1;
    pending_write[k] = 1;
    foreach (frame[i]) feed.push_back(frame[i]);
    requests.push_back('{write: 1, ring: ring, slot: slot, words: words, version: version[k]});
  endfunction

  function automatic void read_frame(int ring, int slot);
    int k = key(ring, slot);
    requests.push_back('{write: 0, ring: ring, slot: slot, words: image[k].size(), version: version[k]});
    read_frames.push_back(image[k]);
  endfunction

  task automatic wait_idle(int limit_cycles);
    longint start = cycle;
    while ((requests.size() > 0 || expect_done.size() > 0 || expect_read.size() > 0 || feed.size() > 0)
           && cycle - start < limit_cycles)
      @(posedge mem_clk);
    if (cycle - start >= limit_cycles)
      error($sformatf("traffic did not finish in %0d cycles: %0d requests, %0d completions and %0d reads outstanding",
                      limit_cycles, requests.size(), expect_done.size(), expect_read.size()));
  endtask

  task automatic release_reset();
    repeat (16) @(posedge mem_clk);
    mem_reset_request = 0;
  endtask

  // Random frames over random slots: each slot is read back only after its completion, as the queue does.
  task automatic random_frames(int count);
    int written_slots [$];
    for (int n = 0; n < count; n++) begin
      int ring = $urandom_range(7);
      int slot = $urandom_range(2047);
      int k = key(ring, slot);
      if (pending_write.exists(k) || image.exists(k)) continue;
      write_frame(ring, slot, $urandom_range(501, 17));
      written_slots.push_back(k);
      while (requests.size() > 6) @(posedge mem_clk);
      for (int i = 0; i < written_slots.size(); i++)
        if (!pending_write.exists(written_slots[i]) && $urandom_range(2) == 0) begin
          read_frame(written_slots[i] / 2048, written_slots[i] % 2048);
          written_slots.delete(i);
          break;
        end
    end
    wait_idle(400000);
    foreach (written_slots[i]) read_frame(written_slots[i] / 2048, written_slots[i] % 2048);
    wait_idle(400000);
  endtask

  // Back-to-back 1,518-byte frames in consecutive slots, so every next row is in another bank.
  localparam int FULL_FRAME_WORDS = 1 + (1518 + 3) / 4;

  function automatic void preload(int ring, int slot, int words);
    words_t frame = make_frame(ring, words);
    image[key(ring, slot)] = frame;
    version[key(ring, slot)] = 0;
    foreach (frame[i]) board.memory.poke(2'(slot % 4), 12'(ring * 512 + slot / 4), 9'(i), frame[i]);
  endfunction

  task automatic efficiency(string what, int frames, int write_base, int read_base, bit scatter = 0);
    longint start, cycles;
    longint words = 0;
    longint hidden = board.memory.hidden_activates;
    longint refreshes = board.memory.refresh_count();
    for (int n = 0; n < frames; n++) begin
      int ring = scatter ? $urandom_range(7) : 5;
      int offset = scatter ? 4 * n + $urandom_range(3) : n;
      if (write_base >= 0) begin
        write_frame(ring, write_base + offset, FULL_FRAME_WORDS);
        words += FULL_FRAME_WORDS;
      end
      if (read_base >= 0) begin
        preload(ring, read_base + offset, FULL_FRAME_WORDS);
        read_frame(ring, read_base + offset);
        words += FULL_FRAME_WORDS;
      end
    end
    start = cycle;
    wait_idle(200000);
    cycles = (last_done_cycle > last_read_cycle ? last_done_cycle : last_read_cycle) - start;
    hidden = board.memory.hidden_activates - hidden;
    refreshes = board.memory.refresh_count() - refreshes;
    $display("efficiency %s: %0d frame words in %0d cycles, %0.1f%%, %0d of %0d activates behind a burst, %0d refreshes",
             what, words, cycles, 100.0 * words / cycles, hidden, frames * ((write_base >= 0) + (read_base >= 0)),
             refreshes);
    // after a refresh every bank is closed, so only that activate may find the bus idle
    if (!scatter && hidden + refreshes < frames * ((write_base >= 0) + (read_base >= 0)))
      error($sformatf("%s: rows are not opened behind the bursts of other banks", what));
    if (100.0 * words / cycles < 70.0) error($sformatf("%s efficiency below the specification's 70%%", what));
  endtask

  // A read queued behind a write of its slot returns the new frame, and a write queued behind a
  // read leaves the read its old frame, because the controller runs its commands in order.
  task automatic command_order(int pairs);
    for (int n = 0; n < pairs; n++) begin
      int ring = $urandom_range(7);
      int slot = 1500 + n;
      write_frame(ring, slot, $urandom_range(501, 17));
      read_frame(ring, slot);
      write_frame(ring, slot, $urandom_range(501, 17));
      while (requests.size() > 6) @(posedge mem_clk);
    end
    wait_idle(200000);
  endtask

  initial begin
    string test = "frames";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("feed_percent=%d", feed_percent));
    void'($value$plusargs("drain_percent=%d", drain_percent));
    void'($value$plusargs("done_percent=%d", done_percent));

    // The first request is offered in the first cycle after the reset ends.
    write_frame(0, 0, 17);
    release_reset();
    @(posedge mem_clk);
    for (int n = 0; n < 100000 && !command_ready; n++) @(posedge mem_clk);
    if (!command_ready) error("no command taken within 1 ms of the reset");
    $display("first command taken %0.1f us after reset, %0d power-up sequences", $realtime / 1000.0,
             board.memory.initializations);
    wait_idle(10000);
    read_frame(0, 0);
    wait_idle(10000);

    case (test)
      "frames": random_frames(400);
      "order": command_order(40);
      "efficiency": begin
        // write data is never the limit here: the FIFO refills at four words a cycle
        feed_words = 4;
        efficiency("writes", 64, 100, -1);
        efficiency("reads", 64, -1, 300);
        efficiency("writes and reads", 64, 600, 900);
        // the rings of random classes meet in one bank about a quarter of the time
        efficiency("writes and reads, random rings and banks", 64, 0, 1024, 1);
      end
      "reset": begin
        automatic int cut = $urandom_range(400, 50);
        for (int n = 0; n < 40; n++) write_frame(n % 8, 1000 + n, $urandom_range(501, 17));
        repeat (cut * 10) @(posedge mem_clk);
        // mem_rst alone in mid-traffic: everything in flight is lost, as the crossing FIFOs clear
        mem_reset_request = 1;
        repeat (16) @(posedge mem_clk);
        requests.delete();
        feed.delete();
        write_fifo.delete();
        expect_done.delete();
        expect_read.delete();
        read_frames.delete();
        read_word = 0;
        image.delete();
        pending_write.delete();
        write_frame(3, 7, 501);
        mem_reset_request = 0;
        wait_idle(40000);
        read_frame(3, 7);
        wait_idle(10000);
        random_frames(60);
        if (board.memory.initializations != 2 || board.memory.restarts != 1)
          error($sformatf("%0d power-up sequences and %0d restarts after one mem_clk reset",
                          board.memory.initializations, board.memory.restarts));
      end
      default: error($sformatf("unknown test %s", test));
    endcase

    repeat (100) @(posedge mem_clk);
    board.memory.report();
    $display("summary: %0d completions, %0d frames and %0d words read back, %0d refreshes, longest gap %0.2f us, at most %0d owed, %0d power-up sequences",
             dones, frames_returned, words_returned, board.memory.refresh_count(), board.memory.max_refresh_gap / 1000.0,
             board.memory.max_owed, board.memory.initializations);
    if (errors + board.memory.total_failures() == 0) $display("PASS tb_sdram %s", test);
    else $display("FAIL tb_sdram %s: %0d bench errors, %0d model failures", test, errors, board.memory.total_failures());
    $finish;
  end

endmodule
