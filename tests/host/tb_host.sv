// Host unit testbench: two ends joined by their headers, with modems, SPI masters and rule checks.
module tb_host;
  import host_tb_pkg::*;

  logic clk = 0;
  always #(20.0 / 3.0) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // SETTINGS
  int frame_cycles = 9375;
  int first_tick [2] = '{9375, 4000};
  int link_delay [2] = '{2500, 2500};       // cycles from a tick to the far end's header

  // END SIGNALS, 0 NEAR AND 1 FAR
  logic [1:0]  rst = '1;
  logic [1:0]  sck, cs_n, mosi, miso, miso_enable, int_n, frame_tick, table_ready, table_write_seen;
  logic [6:0]  domain_reset [2];
  logic [31:0] frame_count [2];
  header_t     header [2];
  logic [1:0]  ctl_tx_valid, ctl_tx_ready, ctl_rx_valid;
  logic [7:0]  ctl_tx_type [2], ctl_rx_type [2];
  logic [39:0] ctl_tx_arg [2], ctl_rx_arg [2];
  logic [1:0]  modem_link_up = '1, link_down = '0, receive_locked = '1;
  logic [1:0]  far_valid = '0;
  header_t     far_header [2];
  logic [3:0]  table_write_profile [2];
  logic [PROFILES-1:0][15:0] list_crc [2];
  logic [PROFILES-1:0]       list_valid [2];
  logic [1:0]  before_tick, bus_write;
  logic [14:0] bus_address [2];
  logic [9:0]  open_mask [2];
  logic [15:0] circuit_enable [2], circuit_mode [2], circuit_framing [2];
  logic [1:0][2:0] port_class [2];
  logic [7:0][5:0] class_threshold [2];

  // CIRCUIT AND COUNTER INPUTS, SHARED BY BOTH ENDS
  logic [15:0][10:0] circuit_status = '0;
  logic [15:0][31:0] circuit_freq = '0, circuit_error = '0;
  logic        circuit_alarm_event = 0, queue_drop_event = 0, lof_event = 0;

  // COUNTER STREAMS, DRIVEN ON THE NEAR END ONLY
  logic [6:0]       count_valid [2] = '{default: '0};
  logic [6:0]       count_ready [2];
  logic [6:0][8:0]  count_index [2] = '{default: '0};
  logic [6:0][15:0] count_amount [2] = '{default: '0};

  for (genvar e = 0; e < 2; e++) begin : side
    localparam string NAME = e == 0 ? "near" : "far";

    host_end unit (
      .clk, .rst(rst[e]), .frame_cycles, .first_tick(first_tick[e]),
      .spi_sck(sck[e]), .spi_cs_n(cs_n[e]), .spi_mosi(mosi[e]), .spi_miso(miso[e]),
      .spi_miso_enable(miso_enable[e]), .int_n(int_n[e]), .domain_reset(domain_reset[e]),
      .frame_tick(frame_tick[e]), .frame_count(frame_count[e]), .header(header[e]),
      .ctl_tx_valid(ctl_tx_valid[e]), .ctl_tx_ready(ctl_tx_ready[e]), .ctl_tx_type(ctl_tx_type[e]),
      .ctl_tx_arg(ctl_tx_arg[e]), .ctl_rx_valid(ctl_rx_valid[e]), .ctl_rx_type(ctl_rx_type[e]),
      .ctl_rx_arg(ctl_rx_arg[e]), .modem_link_up(modem_link_up[e]), .link_down(link_down[e]),
      .receive_locked(receive_locked[e]),
      .far_valid(far_valid[e]), .far_header(far_header[e]),
      .circuit_status, .circuit_freq, .circuit_error, .circuit_alarm_event, .queue_drop_event, .lof_event,
      .count_valid(count_valid[e]), .count_ready(count_ready[e]), .count_index(count_index[e]),
      .count_amount(count_amount[e]), .circuit_enable(circuit_enable[e]), .circuit_mode(circuit_mode[e]),
      .circuit_framing(circuit_framing[e]), .port_class(port_class[e]), .class_threshold(class_threshold[e]),
      .table_ready(table_ready[e]), .table_write_seen(table_write_seen[e]),
      .table_write_profile(table_write_profile[e]), .list_crc(list_crc[e]), .list_valid(list_valid[e]),
      .before_tick(before_tick[e]), .bus_write(bus_write[e]), .bus_address(bus_address[e]),
      .open_mask(open_mask[e])
    );

    modem_model #(.NAME(NAME)) modem (
      .clk, .rst(rst[e]),
      .ctl_tx_valid(ctl_tx_valid[e]), .ctl_tx_ready(ctl_tx_ready[e]), .ctl_tx_type(ctl_tx_type[e]),
      .ctl_tx_arg(ctl_tx_arg[e]), .ctl_rx_valid(ctl_rx_valid[e]), .ctl_rx_type(ctl_rx_type[e]),
      .ctl_rx_arg(ctl_rx_arg[e]), .frame_tick(frame_tick[e]), .frame_count(frame_count[e]), .header(header[e])
    );

    spi_master #(.NAME(NAME)) spi (
      .clk, .sck(sck[e]), .cs_n(cs_n[e]), .mosi(mosi[e]), .miso(miso[e]), .miso_enable(miso_enable[e])
    );

    rule_monitor #(.NAME(NAME)) rules (
      .clk, .rst(rst[e]), .frame_tick(frame_tick[e]), .frame_count(frame_count[e]), .header(header[e]),
      .ctl_tx_valid(ctl_tx_valid[e]), .ctl_tx_ready(ctl_tx_ready[e]), .ctl_tx_type(ctl_tx_type[e]),
      .ctl_tx_arg(ctl_tx_arg[e]), .ctl_rx_valid(ctl_rx_valid[e]), .ctl_rx_type(ctl_rx_type[e]),
      .ctl_rx_arg(ctl_rx_arg[e]), .far_valid(far_valid[e]), .far_header(far_header[e])
    );
  end

  // DOMAIN RESET LOOP
  // The clock and reset unit turns DOMAIN_RESET bit 0 into a core reset of 16 cycles.
  int reset_stretch [2] = '{0, 0};

  always @(negedge clk)
    for (int e = 0; e < 2; e++) begin
      if (!rst[e] && domain_reset[e][0]) begin
        reset_stretch[e] = 16;
        rst[e] = 1;
      end else if (reset_stretch[e] > 0) begin
        reset_stretch[e]--;
        if (reset_stretch[e] == 0) rst[e] = 0;
      end
    end

  // HEADER LINKS
  // Headers sampled at a tick reach the other end after link_delay cycles unless lost. The near end's
  // view can be altered to stand for a far end that differs.
  typedef struct {
    header_t value;
    longint  due;
  } transit_t;

  transit_t    transit [2][$];
  bit          lose [2][logic [31:0]];
  bit          lose_all [2] = '{0, 0};
  logic [9:0]  force_unu = '0, force_mism = '0, clear_uack = '0;
  logic [15:0] lcrc_xor [PROFILES];
  int          headers_received [2] = '{0, 0};

  initial foreach (lcrc_xor[p]) lcrc_xor[p] = '0;

  always @(posedge clk)
    for (int e = 0; e < 2; e++)
      if (frame_tick[e] && !rst[e] && !lose_all[e] && !lose[e].exists(frame_count[e]))
        transit[e].push_back('{header[e], cycle + link_delay[e]});

  // FAR DEMAPPER VIEW
  bit          far_pending [2] = '{0, 0};
  logic [31:0] far_pending_frame [2];
  logic [3:0]  far_pending_profile [2];
  logic [31:0] far_last_frame [2];

  always @(negedge clk) begin
    far_valid = '0;
    for (int e = 0; e < 2; e++) begin
      automatic int r = 1 - e;
      if (transit[e].size() != 0 && transit[e][0].due <= cycle) begin
        automatic header_t h = transit[e].pop_front().value;
        if (r == 0) begin
          h.unu |= force_unu;
          h.mism |= force_mism;
          h.uack &= ~clear_uack;
          h.lcrc ^= lcrc_xor[h.lidx];
        end
        far_header[r] = h;
        far_valid[r] = 1;
        headers_received[r]++;

        if (far_pending[r] && ($signed(h.fc - far_pending_frame[r]) >= 0 || $signed(h.fc - far_last_frame[r]) <= 0))
          far_pending[r] = 0;
        far_last_frame[r] = h.fc;
        if (h.ann) begin
          if (far_pending[r] && (h.sw != far_pending_frame[r] || h.nxt != far_pending_profile[r]))
            fail($sformatf("%s end hears two announcements for one pending switch: %0d at %0d, then %0d at %0d",
                           r == 0 ? "near" : "far", far_pending_profile[r], far_pending_frame[r], h.nxt, h.sw));
          far_pending[r] = 1;
          far_pending_frame[r] = h.sw;
          far_pending_profile[r] = h.nxt;
        end
      end
    end
  end

  // RECORDS
  header_t     header_log [2][logic [31:0]];
  longint      write_cycle [2][logic [14:0]];  // last cycle a bus write reached each address
  longint      sck_cycle [2];                  // cycle of the last SCK rising edge at the pin
  int          sck_rises [2] = '{0, 0};

  always @(posedge clk)
    for (int e = 0; e < 2; e++) begin
      if (frame_tick[e] && !rst[e]) header_log[e][frame_count[e]] = header[e];
      if (bus_write[e]) write_cycle[e][bus_address[e]] = cycle;
    end

  always @(posedge sck[0]) begin
    sck_cycle[0] = cycle;
    sck_rises[0]++;
  end

  always @(posedge sck[1]) begin
    sck_cycle[1] = cycle;
    sck_rises[1]++;
  end

  // LIST USE
  // A list must not be written while either end uses it, and a frame must find the same valid list
  // at both ends.
  function automatic bit in_use(int e, int p);
    if (header[e].cur == p || (header[e].ann && header[e].nxt == p)) return 1;
    if (e == 0 ? side[0].rules.open_valid && side[0].rules.open_profile == p
               : side[1].rules.open_valid && side[1].rules.open_profile == p) return 1;
    if (far_seen[e] && (far_header[e].cur == p || (far_header[e].ann && far_header[e].nxt == p))) return 1;
    return 0;
  endfunction

  bit far_seen [2] = '{0, 0};
  int list_errors = 0;

  always @(posedge clk)
    for (int e = 0; e < 2; e++) begin
      if (rst[e]) far_seen[e] = 0;
      else if (far_valid[e]) far_seen[e] = 1;
      if (!rst[e] && table_write_seen[e] && in_use(e, table_write_profile[e])) begin
        list_errors++;
        fail($sformatf("%s end writes list %0d while it is in use", e == 0 ? "near" : "far", table_write_profile[e]));
      end
      if (!rst[e] && !rst[1 - e] && frame_tick[e] && table_ready[1 - e]) begin
        automatic int p = header[e].cur;
        if (!list_valid[e][p] || !list_valid[1 - e][p] || list_crc[e][p] != list_crc[1 - e][p] || open_mask[e][p]
            || open_mask[1 - e][p]) begin
          list_errors++;
          fail($sformatf("%s end sends frame %0d in profile %0d while the lists differ or are open", e == 0 ? "near" : "far",
                         frame_count[e], p));
        end
      end
    end

  // COMMON STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at the negative edge after the next tick of end e was sampled.
  task automatic wait_tick(int e);
    do @(posedge clk); while (!frame_tick[e]);
    @(negedge clk);
  endtask

  task automatic wait_frames(int e, int count);
    repeat (count) wait_tick(e);
  endtask

  function automatic logic [31:0] next_frame(int e);
    return frame_count[e] + 32'(frame_tick[e]);
  endfunction

  // Returns once the header of frame f of end e has been sampled.
  task automatic wait_frame(int e, logic [31:0] f);
    while ($signed(next_frame(e) - f) <= 0) wait_tick(e);
  endtask

  task automatic reset_end(int e, int cycles = 20);
    @(negedge clk);
    rst[e] = 1;
    wait_cycles(cycles);
    rst[e] = 0;
  endtask

  task automatic wait_ready(int e);
    int waited = 0;
    while (!table_ready[e] && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!table_ready[e]) fail($sformatf("end %0d: profile table not ready 5,000 cycles after reset", e));
  endtask

  // Next word the end's FPGA sent to its modem, in order.
  int word_read [2] = '{0, 0};

  task automatic next_word(int e, output word_t word, output bit found, input int frames = 3);
    longint limit = cycle + longint'(frames) * frame_cycles;
    while (side_sent_size(e) <= word_read[e] && cycle < limit) @(negedge clk);
    found = side_sent_size(e) > word_read[e];
    if (found) begin
      word = side_sent(e, word_read[e]);
      word_read[e]++;
    end
  endtask

  function automatic int side_sent_size(int e);
    return e == 0 ? side[0].modem.sent.size() : side[1].modem.sent.size();
  endfunction

  function automatic word_t side_sent(int e, int index);
    return e == 0 ? side[0].modem.sent[index] : side[1].modem.sent[index];
  endfunction

  task automatic expect_word(int e, logic [7:0] kind, output word_t word, input int frames = 3);
    bit found;
    next_word(e, word, found, frames);
    checks++;
    if (!found) fail($sformatf("end %0d: no %s within %0d frames", e, kind_name(kind), frames));
    else if (word.kind != kind)
      fail($sformatf("end %0d: %s sent, expected %s", e, word_text(word.kind, word.arg), kind_name(kind)));
  endtask

  task automatic expect_no_word(int e, int frames);
    word_t word;
    bit found;
    next_word(e, word, found, frames);
    checks++;
    if (found) fail($sformatf("end %0d: %s sent in frame %0d, expected no word", e, word_text(word.kind, word.arg),
                              word.frame));
  endtask

  // SPI TRANSACTIONS
  task automatic spi_transfer(int e, input logic out [$], output logic in [$], output logic driven [$],
                              input int cut_after = -1);
    if (e == 0) side[0].spi.transfer(out, in, driven, cut_after);
    else side[1].spi.transfer(out, in, driven, cut_after);
  endtask

  // REGISTER ACCESS
  // One process makes every access, because Verilator copies a task into each of its call sites.
  bit          access_valid = 0, access_done = 0, access_read;
  int          access_end, access_count, access_cut;
  logic [14:0] access_address;
  logic [31:0] access_words [$];

  task automatic reg_access(int e, bit read, logic [14:0] address, int count, int cut_after,
                            ref logic [31:0] words [$]);
    if (access_valid) fail("two register accesses at once");
    access_end = e;
    access_read = read;
    access_address = address;
    access_count = count;
    access_cut = cut_after;
    access_words = words;
    access_done = 0;
    access_valid = 1;
    wait (access_done);
    words = access_words;
  endtask

  task automatic reg_write_many(int e, logic [14:0] address, logic [31:0] words [$], int cut_after = -1);
    reg_access(e, 0, address, words.size(), cut_after, words);
  endtask

  task automatic reg_read_many(int e, logic [14:0] address, int count, output logic [31:0] words [$]);
    logic [31:0] result [$];
    reg_access(e, 1, address, count, -1, result);
    words = result;
  endtask

  // Read data: in[k] is the bit sampled before rising edge k + 2, so the turnaround byte is
  // in[15:22] and word w starts at in[23 + 32 w].
  initial forever begin
    logic out [$], in [$], driven [$];
    string name;
    wait (access_valid);
    name = access_end == 0 ? "near" : "far";
    out = {};
    for (int i = 15; i >= 0; i--) out.push_back(i == 15 ? access_read : access_address[i]);
    if (access_read) repeat (8 + 32 * access_count) out.push_back(1'b0);
    else foreach (access_words[w])
      for (int i = 31; i >= 0; i--) out.push_back(access_words[w][i]);
    spi_transfer(access_end, out, in, driven, access_cut);

    if (access_read) begin
      for (int i = 15; i < 23; i++) begin
        if (!driven[i])
          fail($sformatf("%s SPI: MISO not driven in turnaround bit %0d of a read of 0x%04h", name, i - 15, access_address));
        else if (in[i] !== 1'b0)
          fail($sformatf("%s SPI: turnaround bit %0d is 1 in a read of 0x%04h", name, i - 15, access_address));
      end
      access_words = {};
      for (int w = 0; w < access_count; w++) begin
        automatic logic [31:0] word = '0;
        for (int i = 0; i < 32; i++) begin
          automatic int index = 23 + 32 * w + i;
          if (!driven[index])
            fail($sformatf("%s SPI: MISO not driven in bit %0d of word %0d of a read of 0x%04h", name, 31 - i, w,
                           access_address));
          word = {word[30:0], in[index]};
        end
        access_words.push_back(word);
      end
    end
    access_valid = 0;
    access_done = 1;
  end

  // Control words of the near end, for the log of a failing run
  function automatic void dump_words();
    foreach (side[0].modem.sent[i])
      $display("words: cycle %0d, next header %0d: FPGA sent %s", side[0].modem.sent[i].cycle, side[0].modem.sent[i].frame,
               word_text(side[0].modem.sent[i].kind, side[0].modem.sent[i].arg));
    foreach (side[0].modem.delivered[i])
      $display("words: cycle %0d, next header %0d: modem sent %s", side[0].modem.delivered[i].cycle,
               side[0].modem.delivered[i].frame, word_text(side[0].modem.delivered[i].kind, side[0].modem.delivered[i].arg));
  endfunction

  `include "host_tests.svh"
  `include "case_replay.svh"

  // DISPATCH
  initial begin
    string case_file;
    longint limit = 60_000_000;
    void'($value$plusargs("timeout=%d", limit));
    void'($value$plusargs("frame=%d", frame_cycles));
    void'($value$plusargs("bad_run=%d", bad_run_limit));
    if ($value$plusargs("case=%s", case_file)) test_name = case_file;
    else if (!$value$plusargs("test=%s", test_name)) test_name = "";

    fork
      begin
        while (cycle < limit) @(negedge clk);
        fail($sformatf("timed out after %0d cycles", limit));
        $display("summary %s: %0d checks, %0d failures", test_name, checks, failures);
        $finish;
      end
    join_none

    wait_cycles(10);
    rst = '0;
    wait_ready(0);
    wait_ready(1);

    if (case_file != "") replay(case_file);
    else if (known_test(test_name)) begin
      started = 1;
      wait (finished);
    end else fail($sformatf("unknown test '%s'", test_name));

    if (failures > 0) dump_words();
    $display("summary %s: %0d checks, %0d failures", test_name, checks, failures);
    if (failures == 0 && checks > 0) $display("PASS tb_host %s", test_name);
    else if (checks == 0) $display("FAIL %s: no check ran", test_name);
    $finish;
  end

endmodule
