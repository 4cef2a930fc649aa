// Bring-up check of the host unit: SPI access, counters, interrupts, the handshake and list protection.
`timescale 1ns/1ps
module host_bench;
  import downpour_pkg::*;

  localparam int FRAME = 64;                // bench frame, in core cycles
  localparam int COUNTERS = 169;
  localparam real SCK_HALF = 50.0;          // 10 MHz
  localparam real MISO_SETUP = 12.0;        // master samples this long before its SCK edge

  logic clk = 0, rst = 1;
  always #6.667 clk = ~clk;

  int failures = 0;

  task automatic fail(string what);
    $display("FAIL %0t ns: %s", $time, what);
    failures++;
  endtask

  // FRAME TIMER, AS IN THE MAPPER
  logic        frame_tick = 0;
  logic [31:0] frame_count = 0;
  int          timer = 0;

  always @(posedge clk) begin
    if (rst) begin
      timer <= 0;
      frame_tick <= 0;
      frame_count <= 0;
    end else begin
      timer <= timer == FRAME - 1 ? 0 : timer + 1;
      frame_tick <= timer == FRAME - 1;
      if (frame_tick) frame_count <= frame_count + 1;
    end
  end

  // DUT AND PROFILE TABLE
  logic spi_sck = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso, spi_miso_enable, int_n;
  logic [6:0] domain_reset;
  logic ctl_tx_valid, ctl_tx_ready = 1, ctl_rx_valid = 0;
  logic [7:0] ctl_tx_type, ctl_rx_type = 0;
  logic [39:0] ctl_tx_arg, ctl_rx_arg = 0;
  logic [3:0] cur_profile, nxt_profile;
  logic ann, rdi, link_up;
  logic [31:0] switch_frame;
  logic [9:0] unu_mask, uack_mask, mism_mask;
  logic far_valid = 0;
  logic [3:0] far_cur = 0, far_lidx = 0;
  logic [15:0] far_lcrc = 0;
  logic [9:0] far_unu = 0, far_uack = 0;
  logic table_write, table_write_ready, table_check, table_ready;
  logic [3:0] table_profile;
  logic [8:0] table_index;
  logic [17:0] table_entry;
  logic [PROFILES-1:0][12:0] payload_bytes;
  logic [PROFILES-1:0][15:0] list_crc;
  logic [PROFILES-1:0] list_valid, list_checking;
  logic [15:0] circuit_enable, circuit_mode, circuit_framing;
  logic [1:0][2:0] port_class;
  logic [7:0][5:0] class_threshold;
  logic [COUNTERS-1:0][31:0] counters = '0;
  logic [17:0] map_data, demap_data;
  logic recheck = 0;
  int   recheck_profile = 0;

  host_unit dut (
    .clk, .rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable, .int_n,
    .domain_reset,
    .frame_tick, .frame_count,
    .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg,
    .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg,
    .modem_link_up(1'b1), .link_down(1'b0), .receive_locked(1'b1),
    .cur_profile, .ann, .nxt_profile, .switch_frame, .unu_mask, .uack_mask, .mism_mask, .rdi, .link_up,
    .far_valid, .far_cur, .far_nxt(far_cur), .far_ann(1'b0), .far_lidx, .far_lcrc,
    .far_unu, .far_uack, .far_mism(10'd0),
    .table_write, .table_write_ready, .table_profile, .table_index, .table_entry, .table_check,
    .payload_bytes, .list_crc, .list_valid, .list_checking,
    .circuit_enable, .circuit_mode, .circuit_framing,
    .circuit_status('0), .circuit_freq('0), .circuit_error('0), .circuit_alarm_event(1'b0),
    .port_class, .class_threshold, .queue_drop_event(1'b0),
    .lof_event(1'b0), .counters
  );

  profile_table lists (
    .clk, .rst,
    .map_read(1'b0), .map_profile(4'd0), .map_index(9'd0), .map_data,
    .demap_profile(4'd0), .demap_index(9'd0), .demap_data,
    .host_write(table_write), .host_write_ready(table_write_ready),
    .host_profile(recheck ? 4'(recheck_profile) : table_profile),
    .host_index(table_index), .host_entry(table_entry),
    .host_size_write(1'b0), .host_size(13'd0), .host_check(table_check || recheck),
    .ready(table_ready), .payload_bytes, .list_crc, .list_valid, .list_checking
  );

  // HEADER FIELDS AT EVERY TICK
  logic [3:0]  header_cur [logic [31:0]];
  logic        header_ann [logic [31:0]];
  logic [3:0]  header_nxt [logic [31:0]];
  logic [15:0] header_sw [logic [31:0]];

  always @(posedge clk)
    if (frame_tick) begin
      header_cur[frame_count] = cur_profile;
      header_ann[frame_count] = ann;
      header_nxt[frame_count] = nxt_profile;
      header_sw[frame_count] = switch_frame[15:0];
    end

  // FAR END
  // Echoes the unusable mask as its acknowledge two frames late and reports matching CRCs
  // unless a wrong one is planted.
  logic [9:0] unu_late [2];
  int         wrong_crc_list = -1;

  always @(posedge clk) begin
    far_valid <= 0;
    if (timer == 20 && !rst) begin
      far_valid <= 1;
      far_lidx <= 4'(frame_count % PROFILES);
      far_lcrc <= list_crc[frame_count % PROFILES] ^ (int'(frame_count % PROFILES) == wrong_crc_list ? 16'h0001 : 16'h0000);
      unu_late[0] <= unu_mask;
      unu_late[1] <= unu_late[0];
      far_uack <= unu_late[1];
    end
  end

  // MODEM SIDE OF THE CONTROL WORDS
  // One word in flight, acknowledged 30 cycles after it is taken.
  typedef struct {logic [7:0] kind; logic [39:0] arg; int frame;} message_t;
  message_t sent [$];
  int ack_wait = 0;

  always @(posedge clk) begin
    if (ctl_tx_valid && ctl_tx_ready) begin
      sent.push_back('{ctl_tx_type, ctl_tx_arg, int'(frame_count)});
      ctl_tx_ready <= 0;
      ack_wait <= 30;
    end else if (ack_wait > 1) ack_wait <= ack_wait - 1;
    else if (ack_wait == 1) begin
      ack_wait <= 0;
      ctl_tx_ready <= 1;
    end
  end

  task automatic modem_says(logic [7:0] kind, logic [39:0] arg);
    @(negedge clk);
    ctl_rx_valid = 1;
    ctl_rx_type = kind;
    ctl_rx_arg = arg;
    @(negedge clk);
    ctl_rx_valid = 0;
  endtask

  task automatic expect_message(logic [7:0] kind, output message_t got, input int frames = 80);
    int waited = 0;
    while (sent.size() == 0 && waited < frames * FRAME) begin
      @(posedge clk);
      waited++;
    end
    if (sent.size() == 0) begin
      fail($sformatf("no message of type %0h", kind));
      got = '{8'h00, 40'd0, 0};
      return;
    end
    got = sent.pop_front();
    if (got.kind != kind) fail($sformatf("message %0h %010h, expected type %0h", got.kind, got.arg, kind));
  endtask

  task automatic wait_frames(int frames);
    repeat (frames * FRAME) @(posedge clk);
  endtask

  // SPI MASTER
  // MOSI changes on the falling edge and MISO is taken MISO_SETUP before the rising edge.
  task automatic spi_bit(input logic out, output logic in);
    spi_mosi = out;
    #(SCK_HALF - MISO_SETUP);
    in = spi_miso;
    #(MISO_SETUP);
    spi_sck = 1;
    #(SCK_HALF);
    spi_sck = 0;
  endtask

  task automatic spi_write(logic [14:0] address, logic [31:0] words [$]);
    logic ignored;
    spi_cs_n = 0;
    #(SCK_HALF);
    for (int i = 15; i >= 0; i--) spi_bit(i == 15 ? 1'b0 : address[i], ignored);
    foreach (words[w])
      for (int i = 31; i >= 0; i--) spi_bit(words[w][i], ignored);
    #(SCK_HALF);
    spi_cs_n = 1;
    #(4 * SCK_HALF);
  endtask

  task automatic spi_read(logic [14:0] address, int count, output logic [31:0] words [$]);
    logic bit_in;
    logic [31:0] word;
    words = {};
    spi_cs_n = 0;
    #(SCK_HALF);
    for (int i = 15; i >= 0; i--) spi_bit(i == 15 ? 1'b1 : address[i], bit_in);
    for (int i = 0; i < 8; i++) begin
      spi_bit(1'b0, bit_in);
      if (i > 0 && bit_in !== 1'b0) fail("MISO not 0 in the turnaround byte");
    end
    for (int w = 0; w < count; w++) begin
      for (int i = 31; i >= 0; i--) begin
        spi_bit(1'b0, bit_in);
        word[i] = bit_in;
      end
      words.push_back(word);
    end
    // the last bit is sampled by one more edge's worth of waiting
    #(SCK_HALF - MISO_SETUP);
    spi_cs_n = 1;
    #(4 * SCK_HALF);
  endtask

  task automatic read_one(logic [14:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    spi_read(address, 1, words);
    value = words[0];
  endtask

  task automatic check_register(logic [14:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    read_one(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h", address, value, expected));
  endtask

  // SCENARIO
  message_t m;
  logic [31:0] words [$];
  logic [31:0] value;
  int n, n_again;

  task automatic step_to(int profile);
    modem_says(MSG_REQUEST, {8'(profile), 32'd0});
    expect_message(MSG_CONFIRM, m);
    n = int'(m.arg[31:0]);
    if (m.arg[39:32] != 8'(profile)) fail($sformatf("CONFIRM names profile %0d", m.arg[39:32]));
    if (n != m.frame + 32 && n != m.frame + 33) fail($sformatf("CONFIRM names frame %0d at frame %0d", n, m.frame));
    modem_says(MSG_ACCEPT, {8'h00, 32'(n)});
    while (frame_count <= 32'(n)) @(posedge clk);
    if (header_cur[32'(n)] != 4'(profile)) fail($sformatf("frame %0d sent in profile %0d", n, header_cur[32'(n)]));
    if (header_cur[32'(n - 1)] == 4'(profile)) fail("switch taken a frame early");
    if (!header_ann[32'(n - 1)] || header_nxt[32'(n - 1)] != 4'(profile)) fail("frame N-1 does not announce the switch");
    if (header_ann[32'(n)]) fail("frame N still announces");
  endtask

  initial begin
    repeat (20) @(posedge clk);
    rst = 0;
    wait (table_ready);
    repeat (10) @(posedge clk);

    // Lists are checked again one at a time, because the table's checks at reset follow each
    // other at once and a list can take the previous list's last read as an entry.
    for (int p = 0; p < PROFILES; p++) begin
      @(negedge clk);
      recheck = 1;
      recheck_profile = p;
      @(negedge clk);
      recheck = 0;
      wait (!list_checking[p]);
    end
    repeat (30) @(posedge clk);
    if (list_valid != '1) fail($sformatf("lists valid %b after the checks", list_valid));

    // identity, scratch and auto-increment
    check_register(15'h0000, 32'h444E5054);
    check_register(15'h0001, 32'h00010008);
    spi_write(15'h0002, '{32'hA5C3_0F1E, 32'h0000_0040});
    if (domain_reset !== 7'h40) fail($sformatf("DOMAIN_RESET output %02h after write", domain_reset));
    spi_read(15'h0000, 4, words);
    if (words[0] !== 32'h444E5054 || words[1] !== 32'h00010008 || words[2] !== 32'hA5C3_0F1E || words[3] !== 32'h40)
      fail($sformatf("auto-increment read gives %p", words));
    spi_write(15'h0003, '{32'h0});
    check_register(15'h0100, 32'h5);
    check_register(15'h0410 + 15'd3, 32'd22);

    // circuit mode refused while enabled
    spi_write(15'h0005, '{32'hFF});
    spi_write(15'h0102, '{32'h7});
    check_register(15'h0102, 32'h5);
    check_register(15'h0004, 32'h08, 32'h08);
    if (int_n !== 0) fail("int_n not low with table error enabled");
    spi_write(15'h0004, '{32'hFF});
    if (int_n !== 1) fail("int_n still low after clearing");

    // counters, snapshot and widening of a 16-bit source
    counters[128] = 32'h0000_FFF0;
    counters[1] = 32'h1234_5678;
    spi_write(15'h0006, '{32'h1});
    counters[1] = 32'h1234_5679;
    check_register(15'h0201, 32'h1234_5678);
    check_register(15'h0300, 32'h0000_FFF0);
    counters[128] = 32'h0000_0003;
    repeat (4) @(posedge clk);
    spi_write(15'h0006, '{32'h1});
    check_register(15'h0300, 32'h0001_0003);
    check_register(15'h0201, 32'h1234_5679);

    // modem step with a prompt accept
    step_to(3);
    check_register(15'h0010, 32'h3 | 32'h3 << 4, 32'h00FF);
    check_register(15'h0013, 32'h0000_0001);
    check_register(15'h0004, 32'h02, 32'h02);

    // late accept: cancel and a new frame
    modem_says(MSG_REQUEST, {8'd5, 32'd0});
    expect_message(MSG_CONFIRM, m);
    n = int'(m.arg[31:0]);
    while (frame_count < 32'(n - 15)) @(posedge clk);
    modem_says(MSG_ACCEPT, {8'h00, 32'(n)});
    expect_message(MSG_CANCEL, m);
    if (m.arg[31:0] != 32'(n)) fail("CANCEL names another frame");
    expect_message(MSG_CONFIRM, m);
    n_again = int'(m.arg[31:0]);
    if (n_again - int'(frame_count) < 31) fail("new CONFIRM too close");
    modem_says(MSG_ACCEPT, {8'h00, 32'(n_again)});
    while (frame_count <= 32'(n_again)) @(posedge clk);
    if (header_cur[32'(n_again)] != 4'd5) fail("late-accept step not taken at the new frame");
    foreach (header_ann[f])
      if (header_ann[f] && header_sw[f] == 16'(n)) fail($sformatf("frame %0d announces the abandoned frame %0d", f, n));

    // accept in the last cycle before the tick of frame N-16 is in time
    modem_says(MSG_REQUEST, {8'd0, 32'd0});
    expect_message(MSG_CONFIRM, m);
    n = int'(m.arg[31:0]);
    do @(negedge clk); while (!(frame_count == 32'(n - 16) && timer == FRAME - 1));
    ctl_rx_valid = 1;
    ctl_rx_type = MSG_ACCEPT;
    ctl_rx_arg = {8'h00, 32'(n)};
    @(negedge clk);
    ctl_rx_valid = 0;
    while (frame_count <= 32'(n)) @(posedge clk);
    if (!header_ann[32'(n - 16)]) fail("accept before the tick of N-16 not announced in frame N-16");
    if (cur_profile != 4'd0) fail("boundary accept not taken");

    // accept in the tick cycle of frame N-16 is late
    modem_says(MSG_REQUEST, {8'd5, 32'd0});
    expect_message(MSG_CONFIRM, m);
    n = int'(m.arg[31:0]);
    do @(negedge clk); while (!(frame_count == 32'(n - 16) && frame_tick));
    ctl_rx_valid = 1;
    ctl_rx_type = MSG_ACCEPT;
    ctl_rx_arg = {8'h00, 32'(n)};
    @(negedge clk);
    ctl_rx_valid = 0;
    expect_message(MSG_CANCEL, m);
    expect_message(MSG_CONFIRM, m);
    modem_says(MSG_ACCEPT, {8'h00, m.arg[31:0]});
    while (frame_count <= m.arg[31:0]) @(posedge clk);
    if (cur_profile != 4'd5) fail("step after a late accept not taken");

    // no acknowledge for a list while a switch into it is pending
    modem_says(MSG_REQUEST, {8'd2, 32'd0});
    expect_message(MSG_CONFIRM, m);
    n = int'(m.arg[31:0]);
    far_unu = 10'b00_0000_0101;
    modem_says(MSG_ACCEPT, {8'h00, 32'(n)});
    while (frame_count < 32'(n)) begin
      @(posedge clk);
      if (uack_mask[2]) begin
        fail("UACK set for a list with a switch pending into it");
        break;
      end
    end
    wait_frames(2);
    if (uack_mask != 10'b00_0000_0101) fail($sformatf("UACK %b after the switch", uack_mask));
    far_unu = '0;
    wait_frames(2);

    // requests during a pending switch: the latest wins
    modem_says(MSG_REQUEST, {8'd3, 32'd0});
    expect_message(MSG_CONFIRM, m);
    n = int'(m.arg[31:0]);
    modem_says(MSG_ACCEPT, {8'h00, 32'(n)});
    modem_says(MSG_REQUEST, {8'd4, 32'd0});
    modem_says(MSG_REQUEST, {8'd6, 32'd0});
    expect_message(MSG_CONFIRM, m);
    if (m.arg[39:32] != 8'd6) fail($sformatf("waiting request served as profile %0d", m.arg[39:32]));
    if (m.frame < n) fail("second CONFIRM before the pending switch took effect");
    modem_says(MSG_ACCEPT, {8'h00, m.arg[31:0]});
    while (frame_count <= m.arg[31:0]) @(posedge clk);
    if (cur_profile != 4'd6) fail("latest request not taken");

    // host force
    spi_write(15'h0011, '{32'h101});
    expect_message(MSG_CONFIRM, m);
    if (m.arg[39:32] != 8'd1) fail("host force confirmed another profile");
    modem_says(MSG_ACCEPT, {8'h00, m.arg[31:0]});
    while (frame_count <= m.arg[31:0]) @(posedge clk);
    if (cur_profile != 4'd1) fail("host force not taken");

    // list protection: unlock, refuse, acknowledge, write, lock, hold
    spi_write(15'h0004, '{32'hFF});
    spi_write(15'h0020, '{32'h104});
    wait_frames(2);
    if (!unu_mask[4]) fail("UNU not set after unlock");
    modem_says(MSG_REQUEST, {8'd4, 32'd0});
    expect_message(MSG_REJECT, m);
    if (m.arg[39:32] != 8'd4) fail("REJECT names another profile");
    check_register(15'h0004, 32'h04, 32'h04);
    spi_write(15'h4000 + 15'h200 * 4 + 15'd3, '{32'(18'h0_0024 | 18'd3 << 13)});
    check_register(15'h0022, 32'h8000_0000, 32'h8000_0000);
    if (!list_valid[4]) fail("refused write reached the table");
    wait_frames(40);
    check_register(15'h0021, 32'h10 << 10, 32'h10 << 10);
    spi_write(15'h4000 + 15'h200 * 4 + 15'd16, '{32'({5'd16, 13'(3124 - 592)})});
    wait_frames(1);
    check_register(15'h4000 + 15'h200 * 4 + 15'd16, 32'({5'd16, 13'(3124 - 592)}));
    check_register(15'h4000 + 15'h200 * 4 + 15'd2, 32'({5'd2, 13'd36}));
    spi_write(15'h0020, '{32'h204});
    wait_frames(8);
    if (!list_valid[4]) fail("rewritten list failed its check");
    if (!unu_mask[4]) fail("UNU cleared before the hold");
    wait_frames(64);
    if (unu_mask[4]) fail("UNU still set after the hold");
    check_register(15'h0022, 32'h0000_0000, 32'h8000_0000);
    step_to(4);

    // a mismatch reported by CRC refuses the step
    wrong_crc_list = 7;
    wait_frames(2 * PROFILES);
    if (!mism_mask[7]) fail("MISM not set for a wrong far CRC");
    check_register(15'h0021, 32'h80 << 20, 32'h80 << 20);
    modem_says(MSG_REQUEST, {8'd7, 32'd0});
    expect_message(MSG_REJECT, m);
    wrong_crc_list = -1;
    wait_frames(2 * PROFILES);
    if (mism_mask[7]) fail("MISM still set after the CRCs agree");
    check_register(15'h0004, 32'h10, 32'h10);

    if (sent.size() != 0) fail($sformatf("%0d unexpected messages, first type %0h", sent.size(), sent[0].kind));
    if (failures == 0) $display("PASS host bench");
    else $display("FAIL host bench, %0d failures", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL host bench timed out");
    $finish;
  end

endmodule
