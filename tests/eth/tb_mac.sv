// One MAC port on its pads between a PHY model and a bench standing in for the queue unit.
module tb_mac;
  import eth_traffic::*;

  localparam int PORT = 1;

  // CLOCKS
  logic core_clk, tx_clk;
  tb_clock #(.FREQUENCY_HZ(75.0e6), .OFFSET_PPM(20.0)) core_source (.clk(core_clk));
  tb_clock #(.FREQUENCY_HZ(125.0e6), .OFFSET_PPM(40.0), .START_NS(1.7)) tx_source (.clk(tx_clk));

  // Resets are requested by the tests and applied by clocked processes, so the logic behind
  // them settles in the same edge.
  bit core_request = 1, tx_request = 1, rx_request = 1;
  logic core_rst = 1, tx_rst = 1, rx_rst = 1;
  always @(posedge core_clk) core_rst <= core_request;
  always @(posedge tx_clk) tx_rst <= tx_request;

  // PHY AND PADS
  logic rxc, rx_ctl, txc, tx_ctl, mdc, mdio_out, mdio_enable, phy_drive, phy_value;
  logic [3:0] rxd, txd;
  logic mdio_bus;

  assign mdio_bus = mdio_enable ? mdio_out : phy_drive ? phy_value : 1'b1;

  rgmii_phy #(.NAME("phy"), .OFFSET_PPM(-100.0), .START_NS(0.9), .PHY_ADDRESS(5)) phy (
    .rxc, .rx_ctl, .rxd, .txc, .tx_ctl, .txd, .mdc, .mdio(mdio_bus),
    .mdio_drive(phy_drive), .mdio_value(phy_value)
  );

  always @(posedge rxc) rx_rst <= rx_request;

  logic [7:0] rx_data, tx_data;
  logic [1:0] rx_control, tx_control;

  rgmii_pads pads (
    .tx_clock(tx_clk), .tx_data, .tx_control, .rx_clock(rxc), .rx_data, .rx_control,
    .txc, .tx_ctl, .txd, .rx_ctl, .rxd
  );

  // UNITS
  class_maps maps = new();
  logic [2:0] default_class = 0;
  logic [23:0] pcp_map = 24'hFAC688;
  logic [191:0] dscp_map;
  initial dscp_map = maps.dscp_bits();

  logic frame_valid, frame_ready;
  logic [31:0] frame_data;
  logic [1:0] count_valid, count_ready;
  logic [1:0][8:0] count_index;
  logic [1:0][15:0] count_amount;

  mac_receiver #(.PORT(PORT)) receiver (
    .rx_clk(rxc), .rx_rst, .rx_data, .rx_control, .core_clk, .core_rst,
    .default_class, .pcp_map, .dscp_map, .frame_valid, .frame_ready, .frame_data,
    .count_valid(count_valid[0]), .count_ready(count_ready[0]),
    .count_index(count_index[0]), .count_amount(count_amount[0])
  );

  logic wr_valid = 0, wr_first = 0, wr_last = 0, wr_good = 0;
  logic [31:0] wr_data = 0;
  logic [1:0] wr_last_bytes = 0;

  mac_transmitter #(.PORT(PORT)) transmitter (
    .core_clk, .core_rst, .wr_valid, .wr_data, .wr_first, .wr_last, .wr_last_bytes, .wr_good,
    .tx_clk, .tx_rst, .tx_data, .tx_control,
    .count_valid(count_valid[1]), .count_ready(count_ready[1]),
    .count_index(count_index[1]), .count_amount(count_amount[1])
  );

  logic command_valid = 0, command_write = 0, busy;  // driven by the MDIO process below
  logic [4:0] command_phy = 0, command_register = 0;
  logic [15:0] command_data = 0, read_data;

  mdio_master management (
    .core_clk, .core_rst, .command_valid, .command_write, .command_phy, .command_register,
    .command_data, .busy, .read_data, .mdc, .mdio_out, .mdio_enable, .mdio_in(mdio_bus)
  );

  // CHECKS
  int errors = 0;
  int shown = 0;

  function automatic void fail(string what);
    errors++;
    if (shown++ < 30) $display("FAIL tb_mac: %s at %0.3f us", what, $realtime / 1000.0);
  endfunction

  // COUNTER BANK
  // Increments are summed by counter number. As in the bank, the counters clear in the
  // core_clk reset, count_ready is low in reset and for 512 cycles after it, and a stream
  // can be held to a number of taken increments (bank_limit, -1 for none).
  longint counters [512];
  longint expected_counts [512];
  int bank_ready_percent = 70;
  longint bank_limit [2] = '{-1, -1};
  longint bank_takes [2] = '{0, 0};
  int bank_clearing = 0;
  logic [1:0] ready_draw = 0;

  assign count_ready = ready_draw & {2{!core_rst}};

  always @(posedge core_clk) begin
    int clearing;
    longint takes;
    clearing = core_rst ? 512 : bank_clearing > 0 ? bank_clearing - 1 : 0;
    bank_clearing <= clearing;
    if (core_rst) foreach (counters[n]) counters[n] = 0;
    for (int i = 0; i < 2; i++) begin
      takes = bank_takes[i];
      if (count_valid[i] && count_ready[i]) begin
        counters[count_index[i]] += count_amount[i];
        takes++;
      end
      bank_takes[i] <= takes;
      ready_draw[i] <= clearing == 0 && (bank_limit[i] < 0 || takes < bank_limit[i])
                       && $urandom_range(99) < bank_ready_percent;
    end
  end

  // count_valid is a register with a synchronous reset, so it is checked from the second
  // cycle of a core_clk reset, once a reset for each stream. The stream of the last cycle
  // before each reset is kept.
  string stream_name [2] = '{"receive", "transmit"};
  logic core_rst_seen = 1;
  logic [1:0] valid_before_reset = 0, valid_in_reset = 0;
  logic [1:0][8:0] index_before_reset = 0;

  always @(posedge core_clk) begin
    core_rst_seen <= core_rst;
    if (!core_rst) begin
      valid_before_reset <= count_valid;
      index_before_reset <= count_index;
      valid_in_reset <= 0;
    end else if (core_rst_seen)
      for (int i = 0; i < 2; i++)
        if (count_valid[i] === 1'b1 && !valid_in_reset[i]) begin
          valid_in_reset[i] <= 1;
          fail($sformatf("count_valid of the %s stream high in core_clk reset (0x%03h)", stream_name[i],
                         'h200 + count_index[i]));
        end
  end

  function automatic int port_counter(int number);
    return 'h180 + 32 * PORT + number;
  endfunction

  function automatic void expect_count(int number, longint amount = 1);
    expected_counts[port_counter(number)] += amount;
  endfunction

  function automatic void clear_counts();
    foreach (counters[i]) counters[i] = 0;
    foreach (expected_counts[i]) expected_counts[i] = 0;
  endfunction

  task automatic check_counts(string phase);
    repeat (400) @(posedge core_clk);
    foreach (counters[i])
      if (counters[i] != expected_counts[i])
        fail($sformatf("%s: counter 0x%03h is %0d, the scoreboard has %0d", phase, 'h200 + i, counters[i],
                       expected_counts[i]));
  endtask

  // RECEIVE READER
  // Reassembles each frame from its descriptor and words and hands it to the scoreboard.
  scoreboard receive_board = new("receive");
  bit reader_on = 1;
  int reader_ready_percent = 80;
  longint frames_read = 0;
  int word_index = 0, word_total = 0;
  logic [31:0] descriptor;
  bytes_t assembled;

  always @(posedge core_clk) begin
    if (core_rst) begin
      if (frame_valid) fail("frame_valid high in core_clk reset");
      word_index <= 0;
    end else if (frame_valid && frame_ready) begin
      if (word_index == 0) begin
        descriptor = frame_data;
        word_total = (int'(frame_data[15:0]) + 3) / 4;
        assembled.delete();
        if (frame_data[31:20] != 0 || frame_data[19] != PORT[0] || frame_data[15:0] < 64 || frame_data[15:0] > 2000)
          fail($sformatf("descriptor %h", frame_data));
        word_index <= 1;
      end else begin
        for (int b = 0; b < 4; b++)
          if (assembled.size() < descriptor[15:0]) assembled.push_back(frame_data[31 - 8*b -: 8]);
          else if (frame_data[31 - 8*b -: 8] != 0) fail("unused byte of a last word is not 0");
        if (word_index == word_total) begin
          receive_board.deliver(PORT, descriptor[18:16], assembled);
          frames_read++;
          word_index <= 0;
        end else word_index <= word_index + 1;
      end
    end
    frame_ready <= reader_on && $urandom_range(99) < reader_ready_percent;
  end

  // A frame must not end its valid stretch once its descriptor has been shown.
  logic was_inside = 0;
  always @(posedge core_clk) begin
    if (!core_rst && word_index != 0 && !frame_valid) fail("frame_valid fell inside a frame");
  end

  // RECEIVE TRAFFIC
  // Frames the receiver must commit go to the scoreboard with their class, and every frame
  // adds the counter its outcome selects.
  int serial = 0;

  function automatic kind_t random_kind();
    return kind_t'($urandom_range(3));
  endfunction

  function automatic int random_code(kind_t kind);
    return kind == KIND_VLAN ? $urandom_range(7) : kind == KIND_DEFAULT ? 0 : $urandom_range(63);
  endfunction

  // The gap lets the reader empty the FIFO before the next class decision, because the class
  // 0 rule leaves only 204 words above a waiting frame.
  task automatic receive_good(int length, kind_t kind, int code, int gap = -1, bit expected = 1);
    bytes_t frame = make_frame(PORT, kind, code, serial++, length);
    int class_number = maps.class_of(frame, PORT);
    phy.send(frame, gap < 0 ? 60 + length * 2 / 3 : gap);
    if (expected) begin
      receive_board.expect_frame(PORT, class_number, frame);
      expect_count(0);
      expect_count(1, length);
    end
  endtask

  task automatic receive_faults();
    bytes_t frame;
    frame = make_frame(PORT, KIND_IPV4, 46, serial++, 200, 1);
    phy.send(frame, 14);
    expect_count(2);
    frame = make_frame(PORT, KIND_VLAN, 7, serial++, 63);
    phy.send(frame, 12);
    expect_count(3);
    frame = make_frame(PORT, KIND_DEFAULT, 0, serial++, 12);
    phy.send(frame, 12);
    expect_count(3);
    frame = make_frame(PORT, KIND_IPV6, 8, serial++, 2001);
    phy.send(frame, 12);
    expect_count(4);
    frame = make_frame(PORT, KIND_IPV6, 8, serial++, 2100, 1);
    phy.send(frame, 12);
    expect_count(4);
    frame = make_frame(PORT, KIND_VLAN, 3, serial++, 300);
    phy.send(frame, 12, 7, 150);
    expect_count(5);
    frame = make_frame(PORT, KIND_VLAN, 3, serial++, 2100);
    phy.send(frame, 12, 7, 2050);
    expect_count(5);
    frame = make_frame(PORT, KIND_VLAN, 3, serial++, 40, 1);
    phy.send(frame, 12, 7, 0);
    expect_count(5);
    // carriers that never reach an SFD, extension and false carrier are not counted
    phy.send(frame, 12, 5, -1, 1);
    phy.extension(20);
    phy.false_carrier(8);
    phy.idle(12);
  endtask

  // TRANSMIT WRITER AND WATCH
  // Frames go in without their FCS. The line must carry them padded to 60 bytes with a fresh
  // FCS, in order, each starting only after its last word was written.
  scoreboard transmit_board = new("transmit");
  initial begin
    transmit_board.lossy[PORT][0] = 1;
    transmit_board.verbose = $test$plusargs("verbose");
  end
  int transmit_words_gap = 0;          // idle core_clk cycles between words

  function automatic bytes_t unframed(int length);
    bytes_t frame = make_frame(PORT, KIND_DEFAULT, 0, serial++, length + 4);
    repeat (4) void'(frame.pop_back());
    return frame;
  endfunction

  typedef struct packed {
    logic first, last, good;
    logic [1:0] last_bytes;
    logic [31:0] data;
  } write_t;

  write_t writes [$];
  bit hold_for_tx_reset = 0;
  logic tx_rst_seen = 0;

  // Words are driven from this clocked process, never from a task, so Verilator settles the
  // logic behind them in the same edge.
  always @(posedge core_clk) begin
    tx_rst_seen <= tx_rst;
    wr_valid <= 0;
    wr_first <= 0;
    wr_last <= 0;
    if (writes.size() != 0 && !(hold_for_tx_reset && tx_rst_seen)) begin
      write_t word;
      word = writes.pop_front();
      wr_valid <= 1;
      {wr_first, wr_last, wr_good, wr_last_bytes, wr_data} <= {word.first, word.last, word.good,
                                                                word.last_bytes, word.data};
    end
  end

  task automatic transmit(bytes_t frame, bit good = 1, bit queued = 0, bit expected = 1);
    bytes_t line = frame;
    int words = (frame.size() + 3) / 4;
    while (line.size() < 60) line.push_back(8'h00);
    append_fcs(line);
    if (good && expected) transmit_board.expect_frame(PORT, 0, line);
    for (int w = 0; w < words; w++) begin
      write_t word = '0;
      for (int b = 0; b < 4; b++) if (4*w + b < frame.size()) word.data[31 - 8*b -: 8] = frame[4*w + b];
      word.first = w == 0;
      word.last = w == words - 1;
      word.last_bytes = 2'(frame.size() % 4);
      word.good = good;
      writes.push_back(word);
      if (queued) continue;
      while (writes.size() > 4) @(posedge core_clk);
      repeat (transmit_words_gap) @(posedge core_clk);
    end
  endtask

  longint starts = 0;
  logic tx_enable_seen = 0;
  always @(posedge tx_clk) begin
    if (tx_control[0] && !tx_enable_seen) starts++;
    tx_enable_seen <= tx_control[0];
  end

  // Frames from the PHY model; a skipped frame must have been dropped and counted at + 25.
  always @(posedge core_clk)
    while (phy.received.size() != 0) transmit_board.deliver(PORT, 0, phy.received.pop_front());

  function automatic void settle_transmit();
    foreach (transmit_board.delivered[p, c]) begin
      transmit_board.delivered[p][c] = 0;
      transmit_board.skipped[p][c] = 0;
    end
  endfunction

  // MDIO
  typedef struct packed {
    logic write;
    logic [4:0] phy, register;
    logic [15:0] data;
  } mdio_command_t;

  mdio_command_t mdio_commands [$];
  int mdio_done = 0;
  logic busy_seen = 0;

  always @(posedge core_clk) begin
    command_valid <= 0;
    busy_seen <= busy;
    if (busy_seen && !busy) mdio_done++;
    if (!core_rst && !busy && !command_valid && mdio_commands.size() != 0) begin
      mdio_command_t command;
      command = mdio_commands.pop_front();
      command_valid <= 1;
      {command_write, command_phy, command_register, command_data} <= command;
    end
  end

  task automatic mdio(bit write, int address, int register, logic [15:0] data, output logic [15:0] value);
    int done = mdio_done;
    realtime limit = $realtime + 100_000.0;
    mdio_commands.push_back({write, 5'(address), 5'(register), data});
    while (mdio_done == done && $realtime < limit) @(posedge core_clk);
    if (mdio_done == done) fail("MDIO command never finished");
    value = read_data;
  endtask

  // TESTS
  task automatic wait_receive(string phase);
    realtime limit = $realtime + 2.0e6;
    phy.wait_sent();
    while (receive_board.pending_all() != 0 && $realtime < limit) @(posedge core_clk);
    if (receive_board.pending_all() != 0)
      fail($sformatf("%s: %0d frames never delivered", phase, receive_board.pending_all()));
  endtask

  task automatic test_receive();
    int lengths [] = '{64, 65, 66, 67, 127, 128, 1000, 1518, 1522, 1999, 2000};
    foreach (lengths[i]) receive_good(lengths[i], random_kind(), 0);
    for (int c = 0; c < 8; c++) receive_good(64 + c, KIND_VLAN, c);
    for (int d = 0; d < 64; d++) receive_good(70 + d, d % 2 ? KIND_IPV4 : KIND_IPV6, d);
    receive_faults();
    for (int i = 0; i < 40; i++) begin
      kind_t kind = random_kind();
      receive_good($urandom_range(64, 2000), kind, random_code(kind));
    end
    for (int i = 0; i < 4; i++) begin
      receive_good(64, KIND_VLAN, i, 12);
      phy.send(make_frame(PORT, KIND_VLAN, i, serial++, 1), 12);
      expect_count(3);
    end
    wait_receive("receive");
    check_counts("receive");

    // Host maps changed: PCP reversed, DSCP scrambled, default class 5
    for (int p = 0; p < 8; p++) maps.pcp[p] = 3'(7 - p);
    for (int d = 0; d < 64; d++) maps.dscp[d] = 3'(d * 5 + 3);
    maps.default_class[PORT] = 3'd5;
    @(posedge core_clk);
    pcp_map <= maps.pcp_bits();
    dscp_map <= maps.dscp_bits();
    default_class <= 3'd5;
    #(2000.0);
    for (int c = 0; c < 8; c++) receive_good(64 + c, KIND_VLAN, c);
    for (int d = 0; d < 64; d++) receive_good(90 + d, d % 2 ? KIND_IPV6 : KIND_IPV4, d);
    for (int i = 0; i < 4; i++) receive_good(100, KIND_DEFAULT, 0);
    wait_receive("maps");
    check_counts("maps");
  endtask

  // With the reader stopped, the FIFO fills and each class must be refused exactly when fewer
  // words are free behind the committed frames than the specification's ladder asks: 2,004
  // bytes for class 7, 4,008 + 192 (6 - c) below it. The reader holds the first descriptor in
  // its register while stopped, so that word counts free.
  function automatic int class_words(int class_number);
    return class_number == 7 ? 501 : 1002 + 48 * (6 - class_number);
  endfunction

  task automatic test_class_drop();
    int used = 0;
    int first_refusal [8];
    int kept = 0, refused = 0;
    int last_kept [8];
    foreach (first_refusal[c]) first_refusal[c] = -1;
    foreach (last_kept[c]) last_kept[c] = -1;
    reader_on = 0;
    repeat (20) @(posedge core_clk);
    for (int i = 0; i < 600; i++) begin
      int class_number = (i + i / 8) % 8;
      int length = 64 + i % 5;
      int words = 1 + (length + 3) / 4;
      bytes_t frame = make_frame(PORT, KIND_VLAN, class_number, serial++, length);
      phy.send(frame, 12);
      if (2048 - used + (kept > 0) >= class_words(class_number)) begin
        used += words;
        kept++;
        last_kept[class_number] = i;
        receive_board.expect_frame(PORT, class_number, frame);
        expect_count(0);
        expect_count(1, length);
      end else begin
        refused++;
        if (first_refusal[class_number] < 0) first_refusal[class_number] = i;
        expect_count(8 + class_number);
      end
    end
    phy.wait_sent();
    repeat (200) @(posedge core_clk);
    $display("class drop: %0d kept in %0d words, %0d refused; first refusal by class %p", kept, used,
             refused, first_refusal);
    if (first_refusal[0] < 0 || first_refusal[6] < 0) fail("the fill reached too few thresholds");
    for (int c = 1; c < 8; c++)
      for (int lower = 0; lower < c; lower++)
        if (first_refusal[c] >= 0 && last_kept[lower] > first_refusal[c])
          fail($sformatf("class %0d kept after class %0d was refused", lower, c));
    reader_on = 1;
    wait_receive("class drop");
    check_counts("class drop");
  endtask

  // Back-to-back frames at line rate with the reader always ready must all be kept, since the
  // frame being drained never causes a refusal. Every class is offered.
  task automatic test_line_rate();
    int read_before = frames_read;
    longint refused_before = 0;
    reader_ready_percent = 100;
    for (int c = 0; c < 8; c++) refused_before += counters[port_counter(8 + c)];
    for (int i = 0; i < 64; i++) receive_good(1518, KIND_VLAN, i % 8, 12);
    phy.wait_sent();
    #(20_000.0);
    for (int c = 0; c < 8; c++)
      if (counters[port_counter(8 + c)] != expected_counts[port_counter(8 + c)])
        fail($sformatf("line rate: %0d frames of class %0d refused with the reader always ready",
                       counters[port_counter(8 + c)] - expected_counts[port_counter(8 + c)], c));
    foreach (receive_board.expected[p, c]) receive_board.drop_all(p, c);
    clear_counts();
    reader_ready_percent = 80;
  endtask

  task automatic test_transmit();
    logic [15:0] unused;
    int lengths [] = '{60, 61, 62, 63, 64, 200, 1514, 1518, 1996, 20, 45, 59};
    settle_transmit();
    transmit_words_gap = 2;            // slower than the line, so only store and forward works
    foreach (lengths[i]) begin
      transmit(unframed(lengths[i]));
      while (writes.size() != 0 || transmit_board.pending(PORT, 0) != 0) @(posedge core_clk);
    end
    transmit(unframed(496), 0);
    #(40_000.0);
    if (transmit_board.skipped[PORT][0] != 0 || transmit_board.pending(PORT, 0) != 0)
      fail($sformatf("%0d frames written slower than the line dropped, %0d not sent", transmit_board.skipped[PORT][0], transmit_board.pending(PORT, 0)));
    transmit_words_gap = 0;
    for (int i = 0; i < 60; i++) begin
      int length = $urandom_range(60, 1996);
      transmit(unframed(length));
    end
    #(200_000.0);
    check_transmit("transmit");
  endtask

  task automatic check_transmit(string phase);
    longint skipped = transmit_board.skipped[PORT][0] + transmit_board.pending(PORT, 0);
    longint sent = transmit_board.delivered[PORT][0];
    longint octets = phy.bytes_received;
    expect_count(6, sent);
    expect_count(7, octets);
    expect_count(25, skipped);
    phy.bytes_received = 0;
    transmit_board.drop_all(PORT, 0);
    settle_transmit();
    $display("%s: %0d frames sent, %0d dropped at the transmit FIFO", phase, sent, skipped);
    check_counts(phase);
  endtask

  task automatic test_mdio();
    logic [15:0] value;
    mdio(0, 5, 2, 0, value);
    if (value != 16'h0141) fail($sformatf("MDIO read of register 2 gives %h", value));
    mdio(1, 5, 16, 16'hBEEF, value);
    mdio(1, 6, 16, 16'h1234, value);
    mdio(0, 5, 16, 0, value);
    if (value != 16'hBEEF || phy.registers[16] != 16'hBEEF)
      fail($sformatf("MDIO write and read back give %h", value));
    mdio(0, 7, 3, 0, value);
    if (value != 16'hFFFF) fail($sformatf("MDIO read of an absent PHY gives %h", value));
    if (phy.mdio_reads != 2 || phy.mdio_writes != 1)
      fail($sformatf("PHY saw %0d reads and %0d writes", phy.mdio_reads, phy.mdio_writes));
  endtask

  // RESETS
  // Each domain is reset alone in mid-traffic, and the first cycle after the reset ends
  // carries a transfer.
  task automatic test_rx_reset();
    bytes_t cut = make_frame(PORT, KIND_VLAN, 6, serial++, 1500);
    receive_good(300, KIND_IPV4, 46);
    phy.send(cut, 12);
    expect_count(5);
    while (!(phy.sending_frame && phy.symbols.size() < 800)) @(posedge rxc);
    rx_request = 1;
    repeat (2) @(posedge rxc);
    phy.symbols.delete();
    repeat (16) @(posedge rxc);
    rx_request = 0;
    receive_good(64, KIND_VLAN, 7);
    receive_good(1522, KIND_VLAN, 2);
    wait_receive("rx_clk reset");
    check_counts("rx_clk reset");
  endtask

  task automatic test_tx_reset();
    settle_transmit();
    for (int i = 0; i < 8; i++) transmit(unframed(1000));
    #(10_000.0);
    phy.cuts_allowed = 1;
    hold_for_tx_reset = 1;
    @(posedge tx_clk);
    tx_request <= 1;
    repeat (16) @(posedge tx_clk);
    transmit(unframed(100), 1, 1);
    tx_request <= 0;
    @(negedge tx_rst);
    while (writes.size() != 0) @(posedge core_clk);
    hold_for_tx_reset = 0;
    for (int i = 0; i < 4; i++) transmit(unframed(300));
    #(100_000.0);
    if (phy.cuts > 1) fail($sformatf("%0d frames cut on the line", phy.cuts));
    check_transmit("eth_tx_clk reset");
  endtask

  // The counter bank shares the core_clk reset, so counts start again from zero after it.
  task automatic test_core_reset();
    logic [15:0] value;
    receive_board.lossy[PORT] = '{default: 1};
    fork
      for (int i = 0; i < 20; i++) receive_good(800, KIND_VLAN, i % 8);
      for (int i = 0; i < 10; i++) transmit(unframed(900));
      begin
        #(30_000.0);
        @(posedge core_clk);
        core_request <= 1;
        repeat (16) @(posedge core_clk);
        core_request <= 0;
        @(negedge core_rst);
        mdio(0, 5, 16, 0, value);
        if (value != phy.registers[16])
          fail($sformatf("MDIO read in the first cycle after reset gives %h", value));
      end
    join
    phy.wait_sent();
    #(100_000.0);
    foreach (receive_board.expected[p, c]) receive_board.drop_all(p, c);
    transmit_board.drop_all(PORT, 0);
    receive_board.lossy[PORT] = '{default: 0};
    clear_counts();
    phy.bytes_received = 0;
    settle_transmit();
    for (int i = 0; i < 10; i++) receive_good($urandom_range(64, 1522), KIND_IPV4, $urandom_range(63));
    for (int i = 0; i < 4; i++) transmit(unframed(500));
    wait_receive("core_clk reset");
    #(50_000.0);
    check_transmit("core_clk reset");
  endtask

  task automatic wait_transmit(string phase);
    realtime limit = $realtime + 200_000.0;
    while ((writes.size() != 0 || transmit_board.pending(PORT, 0) != 0) && $realtime < limit)
      @(posedge core_clk);
    if (transmit_board.pending(PORT, 0) != 0)
      fail($sformatf("%s: %0d frames never sent", phase, transmit_board.pending(PORT, 0)));
  endtask

  // With the bank stalled, each unit holds an increment on its stream when a core_clk reset
  // starts, with further reports queued behind it. The receiver holds a frame count, an octet
  // count or an FCS error, and the transmitter a frame count, an octet count or a drop. Traffic
  // before a reset has ended at the pins, or for a drop at the transmitter's input, 1 us before
  // core_rst rises. Traffic after it starts 2 us or more after core_rst falls, and the counts
  // taken after the reset must be exactly those of that traffic.
  task automatic test_core_reset_counts();
    int receive_held [3] = '{0, 1, 2};
    int transmit_held [3] = '{6, 7, 25};
    longint skipped = transmit_board.skipped[PORT][0];
    for (int round = 0; round < 3; round++) begin
      string phase = $sformatf("counts across reset %0d", round + 1);
      int length;
      realtime limit;

      // Bank stalled, traffic waiting
      bank_limit = bank_takes;
      if (receive_held[round] == 2) phy.send(make_frame(PORT, KIND_IPV4, 46, serial++, 200, 1), 14);
      else receive_good(64 + round, KIND_VLAN, round);
      receive_good(1000, KIND_IPV4, 10);
      phy.send(make_frame(PORT, KIND_VLAN, 7, serial++, 63), 12);
      if (transmit_held[round] == 25) begin
        transmit(unframed(1997), 1, 0, 0);
        transmit(unframed(1997), 1, 0, 0);
      end else begin
        transmit(unframed(200));
        transmit(unframed(64));
      end
      wait_receive(phase);
      wait_transmit(phase);

      // The octets follow the frame count of a good frame, so one increment is let through.
      if (receive_held[round] == 1) bank_limit[0] = bank_takes[0] + 1;
      if (transmit_held[round] == 7) bank_limit[1] = bank_takes[1] + 1;
      limit = $realtime + 20_000.0;
      while (!(count_valid == 2'b11 && count_index[0] == port_counter(receive_held[round])
               && count_index[1] == port_counter(transmit_held[round])) && $realtime < limit)
        @(posedge core_clk);
      #(1000.0);

      // Reset with both increments waiting
      foreach (expected_counts[n]) expected_counts[n] = 0;
      @(posedge core_clk);
      core_request <= 1;
      repeat (16) @(posedge core_clk);
      core_request <= 0;
      bank_limit = '{-1, -1};
      $display("%s: streams at 0x%03h and 0x%03h, valid %b, in the cycle before the reset", phase,
               'h200 + index_before_reset[0], 'h200 + index_before_reset[1], valid_before_reset);
      if (valid_before_reset != 2'b11 || index_before_reset[0] != port_counter(receive_held[round])
          || index_before_reset[1] != port_counter(transmit_held[round]))
        fail($sformatf("%s: the streams do not hold 0x%03h and 0x%03h when the reset starts", phase,
                       'h200 + port_counter(receive_held[round]), 'h200 + port_counter(transmit_held[round])));
      @(negedge core_rst);
      #(2000.0);

      // Traffic after the reset
      receive_good($urandom_range(64, 1518), KIND_IPV6, $urandom_range(63));
      phy.send(make_frame(PORT, KIND_IPV4, 46, serial++, 200, 1), 14);
      expect_count(2);
      phy.send(make_frame(PORT, KIND_DEFAULT, 0, serial++, 63), 12);
      expect_count(3);
      length = $urandom_range(40, 1000);
      transmit(unframed(length));
      expect_count(6);
      expect_count(7, (length < 60 ? 60 : length) + 4);
      transmit(unframed(1997), 1, 0, 0);
      expect_count(25);
      wait_receive(phase);
      wait_transmit(phase);
      while (bank_clearing != 0) @(posedge core_clk);
      check_counts(phase);
    end
    if (transmit_board.skipped[PORT][0] != skipped)
      fail($sformatf("%0d frames for the line never sent", transmit_board.skipped[PORT][0] - skipped));
  endtask

  // SEQUENCE
  initial begin
    string only = "";
    void'($value$plusargs("test=%s", only));
    #(300.0);
    @(posedge core_clk) core_request <= 0;
    @(posedge tx_clk) tx_request <= 0;
    rx_request = 0;
    #(2000.0);
    if (only == "" || only == "receive") test_receive();
    if (only == "" || only == "mdio") test_mdio();
    if (only == "" || only == "class_drop") test_class_drop();
    if (only == "" || only == "transmit") test_transmit();
    if (only == "" || only == "line_rate") test_line_rate();
    if (only == "" || only == "rx_reset") test_rx_reset();
    if (only == "" || only == "tx_reset") test_tx_reset();
    if (only == "" || only == "core_reset") test_core_reset();
    if (only == "" || only == "core_reset_counts") test_core_reset_counts();
    errors += receive_board.errors + transmit_board.errors + phy.errors;
    $display("receive: %0d frames read; transmit: %0d frames on the line", frames_read, starts);
    if (errors == 0) $display("PASS tb_mac");
    else $display("FAIL tb_mac: %0d errors", errors);
    $finish;
  end

  initial begin
    #(50.0e6);
    $display("FAIL tb_mac: timed out");
    $finish;
  end
endmodule
