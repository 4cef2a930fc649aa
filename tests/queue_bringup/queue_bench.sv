// Bring-up run of the queue unit against a behavioral SDRAM controller, looped from GFP out to GFP in.
module queue_bench;

  localparam int FRAMES = 600;

  logic core_clk = 0, mem_clk = 0;
  logic core_rst = 1, mem_rst = 1;

  always #6.667 core_clk = ~core_clk;
  always #5.0 mem_clk = ~mem_clk;

  logic [1:0] rx_valid, rx_ready;
  logic [1:0][31:0] rx_data;
  logic [7:0][5:0] class_threshold;
  logic eth_valid, eth_ready = 0;
  logic [31:0] eth_data;
  logic eth_in_valid = 0;
  logic [31:0] eth_in_data = 0;
  logic [2:0] eth_in_count = 0;
  logic [1:0] wr_valid, wr_first, wr_last, wr_good;
  logic [1:0][31:0] wr_data;
  logic [1:0][1:0] wr_last_bytes;
  logic [14:0] total_slots;
  logic rings_ready;
  logic [7:0][11:0] ring_used;
  logic count_valid, count_ready = 1;
  logic [8:0] count_index;
  logic [15:0] count_amount;
  logic command_valid, command_ready = 0, command_write;
  logic [2:0] command_class;
  logic [10:0] command_slot;
  logic [8:0] command_words;
  logic wdata_valid, wdata_ready = 0;
  logic [31:0] wdata;
  logic [9:0] wdata_level;
  logic done_valid = 0, done_ready;
  logic [2:0] done_class = 0;
  logic [10:0] done_slot = 0;
  logic rdata_valid = 0, rdata_last = 0;
  logic [31:0] rdata = 0;
  logic [2:0] rdata_class = 0;
  logic [10:0] rdata_slot = 0;
  logic [9:0] rdata_space;

  queue_unit dut (.*);

  int failures = 0;

  task automatic fail(input string text);
    if (failures < 20) $display("FAIL %0t %s", $time, text);
    failures++;
  endtask

  // FRAME CONTENT
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  function automatic logic [7:0] frame_byte(input int port, input int class_, input int seq, input int i);
    case (i)
      0: return 8'(class_);
      1: return 8'(port);
      2: return 8'(seq >> 8);
      3: return 8'(seq);
      default: return 8'((i * 37) ^ (seq * 11) ^ (class_ * 5) ^ port);
    endcase
  endfunction

  function automatic int frame_length(input int port, input int class_, input int seq);
    int pick;
    pick = (seq * 7919 + class_ * 131 + port * 17) % 100;
    if (pick < 60) return 64 + pick;
    if (pick < 90) return 64 + (pick * 53) % 1500;
    return 1990 + pick % 11;
  endfunction

  // RECEIVE FIFOS
  int seq [2][8];
  int sent [2][8];
  logic [31:0] rx_words [2][$];
  int rx_frames_sent [2];
  int rx_gap [2];
  logic mapper_stall = 0;
  logic full_rate = 0;
  logic offer = 1;
  int gap_limit = 800;

  task automatic make_frame(input int port, input int class_);
    int length, n;
    logic [31:0] crc, word;
    logic [7:0] bytes [$];
    length = frame_length(port, class_, seq[port][class_]);
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++) begin
      bytes.push_back(frame_byte(port, class_, seq[port][class_], i));
      crc = crc32_byte(crc, bytes[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8 * i +: 8]);
    rx_words[port].push_back({12'd0, 1'(port), 3'(class_), 16'(length)});
    n = (length + 3) / 4;
    for (int w = 0; w < n; w++) begin
      word = '0;
      for (int b = 0; b < 4; b++) if (4 * w + b < length) word[31 - 8 * b -: 8] = bytes[4 * w + b];
      rx_words[port].push_back(word);
    end
    seq[port][class_]++;
    sent[port][class_]++;
  endtask

  for (genvar k = 0; k < 2; k++) begin : rx
    assign rx_valid[k] = rx_words[k].size() > 0 && !core_rst;
    assign rx_data[k] = rx_words[k].size() > 0 ? rx_words[k][0] : '0;

    always @(posedge core_clk) begin
      if (rx_valid[k] && rx_ready[k]) void'(rx_words[k].pop_front());
      if (!core_rst && offer && rx_frames_sent[k] < FRAMES && rx_words[k].size() < 1200) begin
        if (rx_gap[k] > 0) rx_gap[k]--;
        else begin
          make_frame(k, $urandom_range(0, 7));
          rx_frames_sent[k]++;
          rx_gap[k] = $urandom_range(0, gap_limit);
        end
      end
    end
  end

  // SDRAM CONTROLLER MODEL
  logic [31:0] memory [int];
  int owner_written [int];
  typedef enum { IDLE, WRITING, DONE, READING } phase_t;
  phase_t phase = IDLE;
  logic head_write;
  logic [2:0] head_class;
  logic [10:0] head_slot;
  int head_words, head_count;
  int corrupt_reads = 0;

  function automatic int key(input logic [2:0] c, input logic [10:0] s, input int w);
    return {c, s, 9'(w)};
  endfunction

  always @(posedge mem_clk) begin
    command_ready <= 0;
    wdata_ready <= 0;
    rdata_valid <= 0;
    rdata_last <= 0;
    if (mem_rst) begin
      phase <= IDLE;
      done_valid <= 0;
    end else begin
      case (phase)
        IDLE:
          if (command_valid && command_ready) begin
            head_write = command_write;
            head_class = command_class;
            head_slot = command_slot;
            head_words = command_words;
            head_count = 0;
            if (command_write && (command_words < 17 || command_words > 501))
              fail($sformatf("write command of %0d words", command_words));
            if (!command_write && command_words != 0) fail("read command with words");
            phase <= command_write ? WRITING : READING;
          end else if (command_valid && $urandom_range(0, 3) == 0) begin
            command_ready <= 1;
          end
        WRITING: begin
          if (wdata_ready && wdata_valid) begin
            memory[key(head_class, head_slot, head_count)] = wdata;
            head_count++;
            if (head_count == head_words) begin
              phase <= DONE;
              done_valid <= 1;
              done_class <= head_class;
              done_slot <= head_slot;
            end
          end
          if ((wdata_level >= 10'(head_words) || head_count > 0) && head_count < head_words)
            wdata_ready <= $urandom_range(0, 7) != 0;
        end
        DONE:
          if (done_ready) begin
            done_valid <= 0;
            phase <= IDLE;
          end
        READING:
          if (head_count == 0 && rdata_space < 512) begin
          end else if ($urandom_range(0, 5) != 0) begin
            if (!memory.exists(key(head_class, head_slot, head_count))) fail("read of an unwritten slot word");
            rdata_valid <= 1;
            rdata <= memory[key(head_class, head_slot, head_count)];
            if (head_count == 0 && corrupt_reads > 0) begin
              rdata[15:0] <= corrupt_reads % 2 == 0 ? 16'd3000 : memory[key(head_class, head_slot, 0)][15:0] + 16'd4;
              corrupt_reads--;
            end
            rdata_class <= head_class;
            rdata_slot <= head_slot;
            if (head_count == 0) head_words = 1 + (memory[key(head_class, head_slot, 0)][15:0] + 3) / 4;
            head_count++;
            if (head_count == head_words) begin
              rdata_last <= 1;
              memory.delete(key(head_class, head_slot, 0));
              phase <= IDLE;
            end
          end
      endcase
    end
  end

  // MAPPER AND DEMAPPER
  logic [7:0] line [$];
  logic eth_started = 0;
  int eth_words = 0;
  int error_at = -1;

  always @(posedge core_clk) begin
    eth_ready <= !mapper_stall && (full_rate || $urandom_range(0, 4) < 3);
    if (eth_valid) eth_started <= 1;
    if (eth_started && !eth_valid && !core_rst) fail("eth_valid dropped");
    if (eth_valid && eth_ready) begin
      for (int b = 0; b < 4; b++) line.push_back(eth_data[31 - 8 * b -: 8]);
      eth_words++;
    end

    eth_in_valid <= 0;
    if (line.size() >= 4 && $urandom_range(0, 9) < 8) begin
      int n;
      logic [31:0] group;
      n = line.size() > 64 ? 4 : $urandom_range(1, 4);
      group = '0;
      for (int b = 0; b < n; b++) begin
        group[31 - 8 * b -: 8] = line.pop_front();
        if (error_at == 0) group[31 - 8 * b] = ~group[31 - 8 * b];
        if (error_at >= 0) error_at--;
      end
      eth_in_valid <= 1;
      eth_in_data <= group;
      eth_in_count <= 3'(n);
    end
  end

  // TRANSMITTERS
  logic [7:0] received [2][$];
  int delivered [2][8];
  int bad_fcs [2];
  int next_seq [2][8];
  int out_of_order = 0;

  for (genvar k = 0; k < 2; k++) begin : tx
    always @(posedge core_clk) begin
      if (wr_valid[k]) begin
        int n;
        if (wr_first[k] && received[k].size() != 0) fail("first word inside a frame");
        if (!wr_first[k] && received[k].size() == 0) fail("frame without a first word");
        n = wr_last[k] ? (wr_last_bytes[k] == 0 ? 4 : int'(wr_last_bytes[k])) : 4;
        for (int b = 0; b < n; b++) received[k].push_back(wr_data[k][31 - 8 * b -: 8]);
        if (wr_last[k]) begin
          int c, s, length;
          c = received[k][0];
          s = {received[k][2], received[k][3]};
          if (!wr_good[k]) begin
            bad_fcs[k]++;
          end else if (c > 7 || received[k][1] != 8'(k)) begin
            fail("good frame with a wrong tag");
          end else begin
            length = frame_length(k, c, s);
            if (received[k].size() != length - 4)
              fail($sformatf("port %0d class %0d frame %0d: %0d bytes, expected %0d", k, c, s,
                             received[k].size(), length - 4));
            else
              for (int i = 0; i < length - 4; i++)
                if (received[k][i] != frame_byte(k, c, s, i)) begin
                  fail($sformatf("port %0d class %0d frame %0d: byte %0d differs", k, c, s, i));
                  break;
                end
            if (s < next_seq[k][c]) out_of_order++;
            next_seq[k][c] = s + 1;
            delivered[k][c]++;
          end
          received[k].delete();
        end
      end
    end
  end

  // PIPELINE COVERAGE
  int bypasses = 0, paired_enqueues = 0, cancels = 0;

  always @(posedge core_clk) begin
    if (dut.manager.stage1_valid && dut.manager.stage2_valid && dut.manager.stage1_queue == dut.manager.stage2_queue) begin
      bypasses++;
      if (dut.manager.stage1_kind == 2'd3 && dut.manager.stage2_kind == 2'd3) paired_enqueues++;
    end
    if (dut.manager.cancelled) cancels++;
    if (dut.manager.commit_fault) fail("completion out of order");
  end

  // COUNTERS
  int counter [512];

  always @(posedge core_clk)
    if (count_valid && count_ready) counter[count_index] += int'(count_amount);

  // SEQUENCE
  function automatic int refused(input int k, input int c);
    return counter[9'h180 + 32 * k + 16 + c];
  endfunction

  function automatic int lost_total();
    int sum;
    sum = 0;
    for (int c = 0; c < 8; c++) sum += counter[9'h1C0 + c];
    return sum;
  endfunction

  task automatic settle(input int cycles);
    int idle;
    idle = 0;
    for (int i = 0; i < cycles && idle < 3000; i++) begin
      @(posedge core_clk);
      if (rx_words[0].size() == 0 && rx_words[1].size() == 0 && total_slots == 0 && line.size() < 8) idle++;
      else idle = 0;
    end
  endtask

  task automatic account(input string phase_name, input bit exact);
    int all_sent, all_delivered, all_refused, all_bad;
    all_sent = 0; all_delivered = 0; all_refused = 0; all_bad = bad_fcs[0] + bad_fcs[1];
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 8; c++) begin
        all_sent += sent[k][c];
        all_delivered += delivered[k][c];
        all_refused += refused(k, c);
      end
    $display("%s: sent %0d, delivered %0d, refused %0d, lost %0d, bad FCS %0d, delineation losses %0d, cHEC errors %0d",
             phase_name, all_sent, all_delivered, all_refused, lost_total(), all_bad,
             counter[9'h1C8], counter[9'h1C9]);
    if (exact && all_sent != all_delivered + all_refused + all_bad + lost_total())
      fail("frames unaccounted for");
    if (all_sent < all_delivered + all_refused + all_bad + lost_total()) fail("more frames out than in");
    if (bad_fcs[0] != counter[9'h198] || bad_fcs[1] != counter[9'h1B8]) fail("far-end FCS counters disagree");
    if (out_of_order != 0) fail("frames of one class out of order");
  endtask

  initial begin
    for (int c = 0; c < 8; c++) class_threshold[c] = 6'(16 + 2 * c);
    repeat (20) @(posedge core_clk);
    core_rst = 0;
    repeat (3) @(posedge mem_clk);
    mem_rst = 0;

    // normal traffic
    settle(2000000);
    account("traffic", 1);
    if (counter[9'h1C8] != 0 || bad_fcs[0] + bad_fcs[1] != 0) fail("errors on a clean line");
    for (int k = 0; k < 2; k++) for (int c = 0; c < 8; c++) if (refused(k, c) != 0) fail("refusal below threshold");

    // low-class threshold with the mapper stalled
    class_threshold[0] = 6'd1;
    class_threshold[1] = 6'd1;
    mapper_stall = 1;
    rx_frames_sent[0] = 0;
    rx_frames_sent[1] = 0;
    while (rx_frames_sent[0] < FRAMES || rx_frames_sent[1] < FRAMES || rx_words[0].size() != 0
           || rx_words[1].size() != 0) @(posedge core_clk);
    repeat (2000) @(posedge core_clk);
    $display("stalled: total %0d slots", total_slots);
    if (refused(0, 0) + refused(1, 0) + refused(0, 1) + refused(1, 1) == 0) fail("no refusal at a 1 MB threshold");
    for (int k = 0; k < 2; k++) for (int c = 2; c < 8; c++) if (refused(k, c) != 0) fail("high class refused");
    mapper_stall = 0;
    settle(2000000);
    account("threshold", 1);
    class_threshold[0] = 6'd16;
    class_threshold[1] = 6'd18;

    // memory reset under traffic
    rx_frames_sent[0] = 0;
    rx_frames_sent[1] = 0;
    mapper_stall = 1;
    repeat (20000) @(posedge core_clk);
    mapper_stall = 0;
    repeat (50) @(posedge core_clk);
    @(posedge mem_clk) mem_rst = 1;
    repeat (16) @(posedge mem_clk);
    mem_rst = 0;
    repeat (200) @(posedge core_clk);
    if (!rings_ready) fail("rings not ready after the memory reset");
    if (lost_total() == 0) fail("no frames counted lost");
    settle(3000000);
    account("memory reset", 1);
    if (total_slots != 0) fail("slots left in use");

    // mapper taking a word every cycle
    full_rate = 1;
    gap_limit = 100;
    rx_frames_sent[0] = FRAMES - 200;
    rx_frames_sent[1] = FRAMES - 200;
    settle(2000000);
    account("full rate", 1);
    full_rate = 0;
    gap_limit = 800;

    // damaged descriptors read back from the SDRAM
    begin
      int lost_before;
      lost_before = lost_total();
      corrupt_reads = 2;
      rx_frames_sent[0] = FRAMES - 100;
      rx_frames_sent[1] = FRAMES - 100;
      settle(2000000);
      account("damaged descriptors", 1);
      if (lost_total() != lost_before + 2) fail("damaged frames not counted lost");
    end

    // line errors
    for (int i = 0; i < 6; i++) begin
      rx_frames_sent[0] = FRAMES - 40;
      rx_frames_sent[1] = FRAMES - 40;
      repeat (3000) @(posedge core_clk);
      error_at = $urandom_range(0, 200);
      settle(400000);
      account($sformatf("line error %0d", i), 0);
    end
    account("line errors", 0);
    if (bad_fcs[0] + bad_fcs[1] + counter[9'h1C8] == 0) fail("no error seen after bit errors");

    $display("%0d words to the mapper, %0d bypasses, %0d of them between enqueues, %0d cancelled dequeues",
             eth_words, bypasses, paired_enqueues, cancels);
    if (paired_enqueues == 0 || cancels == 0) fail("pipeline hazards not exercised");
    if (failures == 0) $display("PASS queue bench");
    else $display("FAIL queue bench, %0d failures", failures);
    $finish;
  end

endmodule
