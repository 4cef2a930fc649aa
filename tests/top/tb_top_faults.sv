// Two images back to back with framed lines, where faults planted on image A's line inputs raise and clear the line alarms.
module tb_top_faults;
  import tb_pkg::*;
  import framed_line_pkg::*;

  logic [15:0] a_rclk, a_rdata, a_tclk, a_tdata, b_rclk, b_rdata, b_tclk, b_tdata;
  logic [3:0] a_tx_lane, a_rx_lane, b_tx_lane, b_rx_lane;
  logic a_tx_fclk, a_rx_fclk, b_tx_fclk, b_rx_fclk;
  logic a_irq_n, b_irq_n;

  // BOARDS
  logic a_ref_clk, b_ref_clk;
  logic board_reset_n = 0;
  tb_clock #(.FREQUENCY_HZ(25.0e6), .OFFSET_PPM(50.0)) a_reference (.clk(a_ref_clk));
  tb_clock #(.FREQUENCY_HZ(25.0e6), .OFFSET_PPM(-50.0), .START_NS(7.3)) b_reference (.clk(b_ref_clk));
  initial #(200.0) board_reset_n = 1;

  wire [31:0] a_sdram_dq, b_sdram_dq;
  wire a_mdio, b_mdio, a_miso, b_miso;
  logic a_sck, a_cs_n, a_mosi, b_sck, b_cs_n, b_mosi;

  tb_spi_host a_host (.sck(a_sck), .cs_n(a_cs_n), .mosi(a_mosi), .miso(a_miso));
  tb_spi_host b_host (.sck(b_sck), .cs_n(b_cs_n), .mosi(b_mosi), .miso(b_miso));

  downpour_top image_a (
    .ref_clk(a_ref_clk), .ref_clk_a(a_ref_clk), .board_reset_n,
    .line_rclk(a_rclk), .line_rdata(a_rdata), .line_tclk(a_tclk), .line_tdata(a_tdata),
    .sdram_clk(), .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(),
    .sdram_a(), .sdram_ba(), .sdram_dqm(), .sdram_dq(a_sdram_dq),
    .eth0_txc(), .eth0_tx_ctl(), .eth0_txd(), .eth0_rxc(1'b0), .eth0_rx_ctl(1'b0), .eth0_rxd(4'h0), .eth0_reset_n(),
    .eth1_txc(), .eth1_tx_ctl(), .eth1_txd(), .eth1_rxc(1'b0), .eth1_rx_ctl(1'b0), .eth1_rxd(4'h0), .eth1_reset_n(),
    .eth_mdc(), .eth_mdio(a_mdio),
    .mdm_tx_clk(a_tx_fclk), .mdm_tx_lane(a_tx_lane), .mdm_rx_clk(a_rx_fclk), .mdm_rx_lane(a_rx_lane),
    .host_sck(a_sck), .host_cs_n(a_cs_n), .host_mosi(a_mosi), .host_miso(a_miso), .host_irq_n(a_irq_n)
  );

  downpour_top image_b (
    .ref_clk(b_ref_clk), .ref_clk_a(b_ref_clk), .board_reset_n,
    .line_rclk(b_rclk), .line_rdata(b_rdata), .line_tclk(b_tclk), .line_tdata(b_tdata),
    .sdram_clk(), .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(),
    .sdram_a(), .sdram_ba(), .sdram_dqm(), .sdram_dq(b_sdram_dq),
    .eth0_txc(), .eth0_tx_ctl(), .eth0_txd(), .eth0_rxc(1'b0), .eth0_rx_ctl(1'b0), .eth0_rxd(4'h0), .eth0_reset_n(),
    .eth1_txc(), .eth1_tx_ctl(), .eth1_txd(), .eth1_rxc(1'b0), .eth1_rx_ctl(1'b0), .eth1_rxd(4'h0), .eth1_reset_n(),
    .eth_mdc(), .eth_mdio(b_mdio),
    .mdm_tx_clk(b_tx_fclk), .mdm_tx_lane(b_tx_lane), .mdm_rx_clk(b_rx_fclk), .mdm_rx_lane(b_rx_lane),
    .host_sck(b_sck), .host_cs_n(b_cs_n), .host_mosi(b_mosi), .host_miso(b_miso), .host_irq_n(b_irq_n)
  );

  tb_modem modem (.*);

  // SECOND TICK
  // No run reaches a whole second, so the bench moves each register bank's prescaler to the last
  // cycle of its second, and the bank's own tick and SECONDS follow one cycle later. The prescaler
  // is the one register the bench writes below the pins.
  localparam int SECOND_CYCLES = 75_000_000;
  int ticks = 0;

  task automatic tick();
    fork
      begin
        @(negedge image_a.core_clk);
        image_a.core.host.registers.prescale = 27'(SECOND_CYCLES - 1);
      end
      if (!bad_input("tick")) begin
        @(negedge image_b.core_clk);
        image_b.core.host.registers.prescale = 27'(SECOND_CYCLES - 1);
      end
    join
    ticks++;
  endtask

  // LINES
  // Circuit 1 is DS1 ESF, circuit 2 DS1 SF, circuit 3 E1 basic frame, and every other circuit E1
  // with CRC-4, the reset mode.
  localparam logic [15:0] DS1 = 16'h0006;
  localparam logic [15:0] MULTIFRAME = 16'hFFF3;

  // Status of an aligned line without alarm, with bit 4 clear for E1 basic frame
  function automatic logic [4:0] clean(int c);
    return {DS1[c] || MULTIFRAME[c], 4'b0000};
  endfunction

  logic line_clk = 0;
  always #(5.0) line_clk = !line_clk;

  logic [15:0] send_ais = '0, send_zeros = '0, send_rai = '0, stop_clock = '0, plant_valid = '0;
  plant_t      plant_kind [16];
  logic [15:0] plant_count [16];
  longint      line_index [16], planted_at [16];
  int          planted_framing [16], planted_crc [16], planted_ebits [16];
  logic [15:0] a_bit_valid, a_bit_value;

  initial
    for (int c = 0; c < 16; c++) begin
      plant_kind[c] = PLANT_FRAMING;
      plant_count[c] = '0;
    end

  // Sink 0 is the far sink (A to B, at B's TCLK), sink 1 the B-to-A sink at A's TCLK, and sink 2
  // the near sink on A's line input itself.
  logic [4:0] sink_status [3][16];
  longint     sink_bits [3][16];
  int         sink_framing [3][16], sink_crc [3][16], sink_ebits [3][16], sink_payload [3][16], sink_moves [3][16];

  for (genvar c = 0; c < 16; c++) begin : line
    localparam real PPM = (c % 2 ? -1.0 : 1.0) * (DS1[c] ? 32.0 : 50.0);

    framed_source #(.CLOCK_MHZ(100.0), .OFFSET_PPM(PPM), .SEED(c + 1)) a_to_b (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .send_ais(send_ais[c]),
      .send_zeros(send_zeros[c]), .send_rai(send_rai[c]), .stop_clock(stop_clock[c]), .plant_valid(plant_valid[c]),
      .plant_kind(plant_kind[c]), .plant_count(plant_count[c]), .rclk(a_rclk[c]), .rdata(a_rdata[c]),
      .bit_valid(a_bit_valid[c]), .bit_value(a_bit_value[c]), .index(line_index[c]), .frame(), .position(),
      .planted_framing(planted_framing[c]), .planted_crc(planted_crc[c]), .planted_ebits(planted_ebits[c]),
      .planted_at(planted_at[c]));

    framed_source #(.CLOCK_MHZ(100.0), .OFFSET_PPM(-PPM), .SEED(c + 101)) b_to_a (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .send_ais(1'b0),
      .send_zeros(1'b0), .send_rai(1'b0), .stop_clock(1'b0), .plant_valid(1'b0), .plant_kind(PLANT_FRAMING),
      .plant_count(16'd0), .rclk(b_rclk[c]), .rdata(b_rdata[c]), .bit_valid(), .bit_value(), .index(), .frame(),
      .position(), .planted_framing(), .planted_crc(), .planted_ebits(), .planted_at());

    framer_sink far (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .tclk(b_tclk[c]), .tdata(b_tdata[c]),
      .status(sink_status[0][c]), .bits(sink_bits[0][c]), .framing_errors(sink_framing[0][c]), .crc_errors(sink_crc[0][c]),
      .ebit_errors(sink_ebits[0][c]), .payload_errors(sink_payload[0][c]), .moves(sink_moves[0][c]));

    framer_sink back (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .tclk(a_tclk[c]), .tdata(a_tdata[c]),
      .status(sink_status[1][c]), .bits(sink_bits[1][c]), .framing_errors(sink_framing[1][c]), .crc_errors(sink_crc[1][c]),
      .ebit_errors(sink_ebits[1][c]), .payload_errors(sink_payload[1][c]), .moves(sink_moves[1][c]));

    framer_sink near (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .tclk(a_rclk[c]), .tdata(a_rdata[c]),
      .status(sink_status[2][c]), .bits(sink_bits[2][c]), .framing_errors(sink_framing[2][c]), .crc_errors(sink_crc[2][c]),
      .ebit_errors(sink_ebits[2][c]), .payload_errors(sink_payload[2][c]), .moves(sink_moves[2][c]));
  end

  // BIT TRACE
  // Image A's line input and image B's line output of circuits 0 to 3, one entry per line bit, so
  // that a planted bit can be followed through both images. The input is taken where the source
  // marks its bit and the output at each rising edge of B's TCLK, as the sinks take it.
  localparam int TRACE_BITS = 1 << 18;
  localparam int TRACED = 4;
  bit         input_trace [TRACED][TRACE_BITS], output_trace [TRACED][TRACE_BITS];
  longint     output_count [TRACED];
  logic [TRACED-1:0] b_tclk_last = '0;
  longint     planted_bits [$];

  initial foreach (output_count[c]) output_count[c] = 0;

  always @(posedge line_clk)
    for (int c = 0; c < TRACED; c++) begin
      if (a_bit_valid[c]) input_trace[c][line_index[c] % TRACE_BITS] = a_bit_value[c];
      if (b_tclk[c] && !b_tclk_last[c]) begin
        output_trace[c][output_count[c] % TRACE_BITS] = b_tdata[c];
        output_count[c]++;
      end
      b_tclk_last[c] = b_tclk[c];
    end

  // CHECKS
  int failures = 0;
  int checks = 0;
  string scenario = "acquisition";

  function automatic void fail(string text);
    failures++;
    $display("FAIL %0.3f ms %s: %s", $realtime / 1.0e6, scenario, text);
  endfunction

  function automatic void pass(string text);
    checks++;
    $display("ok %0.3f ms %s: %s", $realtime / 1.0e6, scenario, text);
  endfunction

  // SINK WATCH
  // From arming on, every sink must stay aligned without alarm, except the near and far sinks of
  // the circuit that the scenario faults.
  bit armed = 0;
  int watched = -1;
  int sink_alarms [3][16];
  logic [4:0] far_sink_seen;

  always @(posedge line_clk) if (armed)
    for (int d = 0; d < 3; d++)
      for (int c = 0; c < 16; c++)
        if (c == watched && d != 1) begin
          if (d == 0) far_sink_seen |= sink_status[0][c];
        end else if (sink_status[d][c] != clean(c)) begin
          if (sink_alarms[d][c] == 0)
            fail($sformatf("%s sink of circuit %0d shows status %b", d == 0 ? "far" : d == 1 ? "B-to-A" : "near", c,
                           sink_status[d][c]));
          sink_alarms[d][c]++;
        end

  bit a_irq_seen = 0, b_irq_seen = 0;
  always @(negedge a_irq_n) a_irq_seen = 1;
  always @(negedge b_irq_n) b_irq_seen = 1;

  // HOST ACCESS
  localparam logic [14:0] INT_STATUS = 15'h0004;
  localparam logic [14:0] INT_ENABLE = 15'h0005;
  localparam logic [14:0] SNAPSHOT = 15'h0006;
  localparam logic [14:0] SECONDS = 15'h0007;
  localparam logic [14:0] CIRCUIT_EVENT = 15'h0008;
  localparam logic [14:0] CIRCUIT_CONFIG = 15'h0100;
  localparam logic [14:0] CIRCUIT_STATUS = 15'h0120;
  localparam logic [14:0] CIRCUIT_EGRESS = 15'h0180;
  localparam logic [14:0] COUNTERS = 15'h0200;

  task automatic host_write(int e, logic [14:0] address, logic [31:0] value);
    if (e == 0) a_host.write_word(address, value);
    else b_host.write_word(address, value);
  endtask

  task automatic host_read(int e, logic [14:0] address, output logic [31:0] value);
    if (e == 0) a_host.read_word(address, value);
    else b_host.read_word(address, value);
  endtask

  task automatic image_good(int e, output bit good, input bit report);
    logic [31:0] line, egress;
    good = 1;
    for (int c = 0; c < 16; c++) begin
      host_read(e, CIRCUIT_STATUS + 15'(c), line);
      host_read(e, CIRCUIT_EGRESS + 15'(c), egress);
      if (line[4:0] != clean(c) || egress[4:0] != clean(c) || line[8]) begin
        good = 0;
        if (report)
          fail($sformatf("image %s circuit %0d: CIRCUIT_STATUS %03h, CIRCUIT_EGRESS %02h", e ? "B" : "A", c, line, egress));
      end
    end
  endtask

  task automatic read_counters(int e, output logic [31:0] values [128]);
    host_write(e, SNAPSHOT, 32'h1);
    for (int i = 0; i < 128; i++) host_read(e, COUNTERS + 15'(i), values[i]);
  endtask

  // NEAR AND FAR WATCH
  // Image A's CIRCUIT_STATUS of the watched circuit is read back to back. A read samples the
  // register about 1.7 us after CS_n falls, so a change lies between the sample of the read before
  // and the sample of the first read that shows it (6.1 us apart). Image B's CIRCUIT_EGRESS and
  // CIRCUIT_STATUS are read in turn on its own host at the same time.
  bit         polling = 0;
  int         pollers = 0;
  logic [4:0] near_last, far_last, far_seen;
  realtime    near_last_at;
  realtime    rise_at [5], rise_after [5], fall_at [5], fall_after [5];
  int         rises [5], falls [5];
  bit         far_sending_ais;

  task automatic poll_near(int c);
    logic [31:0] value;
    realtime sampled;
    while (polling) begin
      sampled = $realtime + 1700.0;
      host_read(0, CIRCUIT_STATUS + 15'(c), value);
      for (int b = 0; b < 5; b++)
        if (value[b] && !near_last[b]) begin
          if (rises[b] == 0) begin
            rise_after[b] = near_last_at;
            rise_at[b] = sampled;
          end
          rises[b]++;
        end else if (!value[b] && near_last[b]) begin
          fall_after[b] = near_last_at;
          fall_at[b] = sampled;
          falls[b]++;
        end
      near_last = value[4:0];
      near_last_at = sampled;
    end
    pollers--;
  endtask

  task automatic poll_far(int c);
    logic [31:0] value;
    while (polling) begin
      host_read(1, CIRCUIT_EGRESS + 15'(c), value);
      far_seen |= value[4:0];
      far_last = value[4:0];
      host_read(1, CIRCUIT_STATUS + 15'(c), value);
      if (value[8]) far_sending_ais = 1;
    end
    pollers--;
  endtask

  // Checks that the first rise or the last fall of a status bit lies within [lower, upper] after
  // from, widened by 1 us at the top for the ingress synchronizer and the bank's visit.
  function automatic void check_change(string what, bit rise, int b, realtime from, realtime lower, realtime upper);
    int count = rise ? rises[b] : falls[b];
    realtime at = rise ? rise_at[b] : fall_at[b];
    realtime after = rise ? rise_after[b] : fall_after[b];
    string bound = $sformatf("bound %0.1f to %0.1f us", lower / 1.0e3, upper / 1.0e3 + 1.0);
    if (count == 0) fail($sformatf("%s never seen, %s", what, bound));
    else if (at < from + lower)
      fail($sformatf("%s seen %0.1f us after its start, before the %s", what, (at - from) / 1.0e3, bound));
    else if (after > from + upper + 1000.0)
      fail($sformatf("%s not yet seen %0.1f us after its start, past the %s", what, (after - from) / 1.0e3, bound));
    else
      pass($sformatf("%s between %0.1f and %0.1f us, %s", what, (after - from) / 1.0e3, (at - from) / 1.0e3, bound));
  endfunction

  function automatic void check_quiet(string what, int b);
    if (rises[b] != 0) fail($sformatf("%s shown %0d times", what, rises[b]));
    else pass($sformatf("%s never shown", what));
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s %0d, expected %0d", what, got, expected));
    else pass($sformatf("%s %0d", what, got));
  endfunction

  // SCENARIOS
  // +bad takes a list of bad inputs separated by commas.
  string bad = "";

  function automatic bit bad_input(string name);
    string list = {",", bad, ","};
    string item = {",", name, ","};
    for (int i = 0; i + item.len() <= list.len(); i++)
      if (list.substr(i, i + item.len() - 1) == item) return 1;
    return 0;
  endfunction

  int    target;
  logic [31:0] marks [2][128];
  int    sink_marks [3][5];

  function automatic void mark_sinks(int c);
    for (int d = 0; d < 3; d++)
      sink_marks[d] = '{sink_framing[d][c], sink_crc[d][c], sink_ebits[d][c], sink_payload[d][c], sink_moves[d][c]};
  endfunction

  function automatic int sink_moved(int d, int c, int k);
    int now [5] = '{sink_framing[d][c], sink_crc[d][c], sink_ebits[d][c], sink_payload[d][c], sink_moves[d][c]};
    return now[k] - sink_marks[d][k];
  endfunction

  // Closes the second that holds the acquisition or the last scenario, marks every counter and
  // clears the events, then starts the watch of circuit c. With +bad=circuit the fault goes to
  // circuit c + 2 while every check still looks at c.
  task automatic open_scenario(string name, int c);
    logic [31:0] value;
    scenario = name;
    tick();
    #(20_000.0);
    fork
      read_counters(0, marks[0]);
      read_counters(1, marks[1]);
    join
    fork
      begin
        host_write(0, CIRCUIT_EVENT, 32'hFFFF_FFFF);
        host_write(0, INT_STATUS, 32'hFFFF_FFFF);
        host_read(0, CIRCUIT_STATUS + 15'(c), value);
        near_last = value[4:0];
        near_last_at = $realtime;
      end
      begin
        host_write(1, CIRCUIT_EVENT, 32'hFFFF_FFFF);
        host_write(1, INT_STATUS, 32'hFFFF_FFFF);
      end
    join
    if (near_last != clean(c)) fail($sformatf("circuit %0d starts with CIRCUIT_STATUS %b", c, near_last));
    a_irq_seen = 0;
    b_irq_seen = 0;
    rises = '{default: 0};
    falls = '{default: 0};
    far_seen = '0;
    far_last = clean(c);
    far_sending_ais = 0;
    far_sink_seen = '0;
    mark_sinks(c);
    planted_bits.delete();
    watched = c;
    target = bad_input("circuit") ? c + 2 : c;
    polling = 1;
    pollers = 2;
    fork
      poll_near(c);
      poll_far(c);
    join_none
    $display("%0.3f ms: %s on circuit %0d", $realtime / 1.0e6, name, target);
  endtask

  // Waits until the near status, the far egress and both sinks are clean again, or limit ns. The
  // far end sees the line up to 4.14 ms later (the specification's delay budget), so the wait is
  // never shorter than 5 ms.
  task automatic settle(int c, realtime limit);
    realtime deadline = $realtime + limit;
    #(5.0e6);
    while ((near_last != clean(c) || far_last != clean(c) || sink_status[0][c] != clean(c) || sink_status[2][c] != clean(c))
           && $realtime < deadline)
      #(20_000.0);
    if (near_last != clean(c) || far_last != clean(c) || sink_status[0][c] != clean(c) || sink_status[2][c] != clean(c))
      fail($sformatf("not clean %0.1f ms after the fault: near %b, far egress %b, far sink %b, near sink %b",
                     limit / 1.0e6, near_last, far_last, sink_status[0][c], sink_status[2][c]));
    polling = 0;
    wait (pollers == 0);
  endtask

  // The expected counts of the near line monitor are the planted ones where given, else -1 for
  // those of the near sink. An alarm scenario must show far_bits at the far egress and far sink,
  // raise the events and the interrupt, and count one alarm second on each side.
  task automatic close_scenario(int c, int framing, int crc, int ebits, logic [4:0] far_bits, bit moves_allowed,
                                int payload);
    logic [31:0] now [2][128], later [2][128], event_a, event_b, status_a, status_b;
    bit alarm = far_bits != 0;
    int expected [3], wanted [3];
    string names [8] = '{"slips", "container errors", "fill events", "framing errors", "CRC errors",
                         "far-end block errors", "line alarm seconds", "egress alarm seconds"};
    #(1.0e6);
    tick();
    #(20_000.0);
    fork
      read_counters(0, now[0]);
      read_counters(1, now[1]);
    join
    tick();
    #(20_000.0);
    fork
      begin
        read_counters(0, later[0]);
        host_read(0, CIRCUIT_EVENT, event_a);
        host_read(0, INT_STATUS, status_a);
      end
      begin
        read_counters(1, later[1]);
        host_read(1, CIRCUIT_EVENT, event_b);
        host_read(1, INT_STATUS, status_b);
      end
    join

    // Counters of the watched circuit
    wanted = '{framing, crc, ebits};
    for (int k = 0; k < 3; k++) expected[k] = wanted[k] < 0 ? sink_moved(2, c, k) : wanted[k];
    for (int k = 0; k < 3; k++) begin
      expect_equal($sformatf("image A circuit %0d %s", c, names[k + 3]), now[0][8 * c + k + 3] - marks[0][8 * c + k + 3],
                   expected[k]);
      expect_equal($sformatf("near sink %s", names[k + 3]), sink_moved(2, c, k), expected[k]);
      if (!moves_allowed) expect_equal($sformatf("far sink %s", names[k + 3]), sink_moved(0, c, k), expected[k]);
    end
    expect_equal($sformatf("image A circuit %0d line alarm seconds", c), now[0][8 * c + 6] - marks[0][8 * c + 6], alarm);
    expect_equal($sformatf("image B circuit %0d egress alarm seconds", c), now[1][8 * c + 7] - marks[1][8 * c + 7], alarm);
    if (payload >= 0) begin
      expect_equal("near sink payload errors", sink_moved(2, c, 3), payload);
      expect_equal("far sink payload errors", sink_moved(0, c, 3), payload);
    end
    if (!moves_allowed) expect_equal("far sink moves", sink_moved(0, c, 4), 0);

    // Every other counter of both images, and every counter in the clean second after
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < 128; i++) begin
        bit checked = i % 8 != 2 && !(e == 0 && i / 8 == c && i % 8 >= 3 && i % 8 <= 6)
                      && !(e == 1 && i / 8 == c && i % 8 == 7);
        if (checked && now[e][i] != marks[e][i])
          fail($sformatf("image %s circuit %0d %s moved by %0d", e ? "B" : "A", i / 8, names[i % 8], now[e][i] - marks[e][i]));
        if (i % 8 != 2 && later[e][i] != now[e][i])
          fail($sformatf("image %s circuit %0d %s moved by %0d in the clean second", e ? "B" : "A", i / 8, names[i % 8],
                         later[e][i] - now[e][i]));
      end
    pass("no other counter moved in either image, none in the clean second");

    // Events, interrupt and the far side
    expect_equal("image A CIRCUIT_EVENT", event_a, alarm ? 32'(1) << c : 0);
    expect_equal("image B CIRCUIT_EVENT", event_b, alarm ? (32'h10001 << c) : 0);
    expect_equal("image A INT_STATUS bit 0 and int_n low", {status_a[0], a_irq_seen}, alarm ? 3 : 0);
    expect_equal("image B INT_STATUS bit 0 and int_n low", {status_b[0], b_irq_seen}, alarm ? 3 : 0);
    expect_equal("far egress alarm bits seen", far_seen[3:0] & far_bits[3:0], far_bits[3:0]);
    expect_equal("far sink alarm bits seen", far_sink_seen[3:0] & far_bits[3:0], far_bits[3:0]);
    if (!alarm) begin
      expect_equal("far egress bits seen", far_seen, clean(c));
      expect_equal("far sink bits seen", far_sink_seen, clean(c));
    end
    expect_equal("image B sending AIS seen", far_sending_ais, 0);
    watched = -1;
  endtask

  // Waits for the next bit on circuit c's A line input and gives its time.
  task automatic next_bit(int c, output realtime at);
    longint now = line_index[c];
    do @(posedge line_clk); while (line_index[c] == now);
    at = $realtime;
  endtask

  function automatic int planted(int c, plant_t kind);
    return kind == PLANT_FRAMING ? planted_framing[c] : kind == PLANT_CRC ? planted_crc[c] : planted_ebits[c];
  endfunction

  task automatic plant(int c, plant_t kind, int count, output realtime last);
    int wanted = planted(c, kind) + count + int'(bad_input("count"));
    int seen = planted(c, kind);
    @(posedge line_clk);
    plant_kind[c] <= kind;
    plant_count[c] <= 16'(wanted - planted(c, kind));
    plant_valid[c] <= 1'b1;
    @(posedge line_clk);
    plant_valid[c] <= 1'b0;
    while (planted(c, kind) != wanted) begin
      @(posedge line_clk);
      if (planted(c, kind) != seen) planted_bits.push_back(planted_at[c]);
      seen = planted(c, kind);
    end
    last = $realtime;
  endtask

  // Follows the planted bits of circuit c from image A's line input to image B's line output. The
  // offset between the two bit counts is found on 256 bits ahead of the first planted bit, and the
  // output must then repeat the input bit for bit, planted bits included, from 1,024 bits before the
  // first to 1,024 bits after the last.
  task automatic follow(int c);
    longint first = planted_bits[0], last = planted_bits[$], offset = -1, base, stop, differences = 0;
    string  near_bits = "", far_bits = "";
    base = output_count[c] - line_index[c] - 100;
    for (longint d = base; d < base + 20_000 && offset < 0; d++) begin
      bit same = 1;
      for (longint k = first - 1300; k < first - 1044 && same; k++)
        if (output_trace[c][(k + d) % TRACE_BITS] != input_trace[c][k % TRACE_BITS]) same = 0;
      if (same) offset = d;
    end
    if (offset < 0) begin
      fail($sformatf("circuit %0d: image B's line output does not repeat image A's line input", c));
      return;
    end
    if (bad_input("trace")) input_trace[c][first % TRACE_BITS] ^= 1'b1;
    stop = last + 1024;
    if (stop + offset >= output_count[c]) stop = output_count[c] - offset - 1;
    for (longint k = first - 1024; k <= stop; k++)
      differences += output_trace[c][(k + offset) % TRACE_BITS] != input_trace[c][k % TRACE_BITS];
    for (longint k = first - 8; k <= first + 8; k++) begin
      near_bits = {near_bits, k == first ? "[" : "", input_trace[c][k % TRACE_BITS] ? "1" : "0", k == first ? "]" : ""};
      far_bits = {far_bits, k == first ? "[" : "", output_trace[c][(k + offset) % TRACE_BITS] ? "1" : "0",
                  k == first ? "]" : ""};
    end
    $display("trace circuit %0d: planted bit %0d of A's line input (%s) leaves B's line output as bit %0d (%s)", c,
             first, near_bits, first + offset, far_bits);
    expect_equal($sformatf("bits of B's line output that differ from A's line input, %0d planted, %0d compared",
                           planted_bits.size(), stop - first + 1025), differences, 0);
  endtask

  // FAULTS
  // Bounds are in line bits from the first faulty bit (or the last good edge of a stopped clock)
  // and from the first good bit after the fault. Each comes from the specification's Line framers
  // section and the note Line framers, as named at the bound.
  localparam realtime E1_BIT = 1.0e3 / 2.048;
  localparam realtime DS1_BIT = 1.0e3 / 1.544;
  localparam realtime WINDOW = 125_000.0;

  task automatic los_zeros(int c);
    bit      ds1 = DS1[c];
    realtime unit = ds1 ? DS1_BIT : E1_BIT;
    int      run = ds1 ? 175 : 255;
    realtime start, stop;
    open_scenario(ds1 ? "DS1 LOS by zeros" : "E1 LOS by zeros", c);
    send_zeros[target] = 1;
    next_bit(target, start);
    if (bad_input("early")) start += 200 * unit;
    #(4 * run * unit);
    send_zeros[target] = 0;
    next_bit(target, stop);
    settle(c, 40.0e6);

    // LOS at the last of the run of zeros, cleared at the end of a window of the same length that
    // starts with a one and holds 12.5% ones; the PRBS gives a one within 16 bits.
    check_change("LOS declared", 1, 0, start, (run - 1) * unit, run * unit);
    check_change("LOS cleared", 0, 0, stop, (run - 1) * unit, (run + 16) * unit);
    check_change("loss of frame declared", 1, 1, start, (run - 1) * unit, run * unit);
    frame_back(c, stop + (run - 1) * unit, stop + (run + 16) * unit);
    check_quiet("AIS", 2);
    close_scenario(c, -1, -1, -1, 5'b00001, 0, -1);
  endtask

  task automatic los_clock(int c);
    bit      ds1 = DS1[c];
    realtime unit = ds1 ? DS1_BIT : E1_BIT;
    realtime start, stop;
    open_scenario(ds1 ? "DS1 LOS by a stopped clock" : "E1 LOS by a stopped clock", c);
    @(posedge line_clk);
    stop_clock[target] = 1;
    start = $realtime;
    #(2.0e6);
    stop_clock[target] = 0;
    stop = $realtime;
    settle(c, 40.0e6);

    // Ingress LOS at the close of the window that saw 32 bits without an edge (Circuit path, Line
    // ingress), cleared at the close of the 64th good window, the first of which follows the
    // window of the restart. The far end gets LOS containers of ones, so it sees AIS.
    check_change("LOS declared", 1, 0, start, 31 * unit, 32 * unit + WINDOW);
    check_change("LOS cleared", 0, 0, stop, 64 * WINDOW, 65 * WINDOW);
    check_change("loss of frame declared", 1, 1, start, 31 * unit, 32 * unit + WINDOW);
    frame_back(c, fall_after[0], fall_at[0]);
    close_scenario(c, -1, -1, -1, 5'b00100, 1, -1);
  endtask

  // Frame and multiframe alignment after a restart of the search in [from_early, from_late], within
  // the reframe times of the note Line framers. E1: FAS, NFAS and FAS whole after the restart (519
  // bits) and within 1,030 bits, then the multiframe 27 to 41 frames after. DS1 SF: 24 F bits of one
  // phase (4,439 to 4,632 bits). DS1 ESF: 12 FPS bits (ds1_lower bits) and two CRC-6 checks, which
  // come 13,510 bits or more after the 12th, within 31,266 bits.
  task automatic frame_back(int c, realtime from_early, realtime from_late, int ds1_lower = 8492);
    realtime spread = from_late - from_early;
    if (!DS1[c]) begin
      check_change("frame alignment", 0, 1, from_early, 519 * E1_BIT, 1030 * E1_BIT + spread);
      if (MULTIFRAME[c])
        check_change("multiframe alignment", 1, 4, fall_after[1], 27 * 256 * E1_BIT,
                     41 * 256 * E1_BIT + (fall_at[1] - fall_after[1]));
    end else if (!MULTIFRAME[c]) begin
      check_change("frame alignment", 0, 1, from_early, 4439 * DS1_BIT, 4632 * DS1_BIT + spread);
    end else begin
      check_change("frame alignment", 0, 1, from_early, (ds1_lower + 13_510) * DS1_BIT, 31_266 * DS1_BIT + spread);
    end
  endtask

  task automatic ais(int c);
    bit      ds1 = DS1[c];
    realtime unit = ds1 ? DS1_BIT : E1_BIT;
    int      window = ds1 ? 3088 : 512;
    realtime start, stop;
    open_scenario(ds1 ? "DS1 AIS" : "E1 AIS", c);
    send_ais[target] = 1;
    next_bit(target, start);
    #(5 * window * unit);
    send_ais[target] = 0;
    next_bit(target, stop);
    settle(c, 40.0e6);

    // Declared at the end of the second of two windows with fewer than three zeros, where the
    // window that holds the start may be the first, and cleared likewise after two windows with
    // three or more. Frame is lost at the third FAS word in error, or at the second of four FPS
    // bits in error (all ones misses three FPS bits of six).
    check_change("AIS declared", 1, 2, start, (2 * window - 8) * unit, 3 * window * unit);
    check_change("AIS cleared", 0, 2, stop, window * unit, 3 * window * unit);
    if (!ds1) check_change("loss of frame declared", 1, 1, start, 1024 * unit, 1544 * unit);
    else check_change("loss of frame declared", 1, 1, start, 771 * unit, 5 * 772 * unit);
    // The FPS pattern holds two ones in a row, so two FPS bits of the AIS can open the candidate
    // that aligns, and ten of the line's own follow (6,948 bits).
    frame_back(c, stop, stop, 6948);
    close_scenario(c, ds1 ? -1 : 3, -1, -1, 5'b00110, 0, -1);
  endtask

  // E1 RAI in bit 3 of four consecutive NFAS words, one every 512 bits. SF yellow at the 255th time
  // slot in a row whose bit 2 is 0 (24 slots a frame), where the source's spare bits can start the
  // run up to six slots early, and cleared at the 255th slot from the first whose bit 2 is 1 again.
  task automatic rai(int c);
    bit      sf = DS1[c];
    realtime start, stop;
    realtime lower = sf ? 1990 * DS1_BIT : 1536 * E1_BIT, upper = sf ? 2060 * DS1_BIT : 2048 * E1_BIT;
    open_scenario(sf ? "DS1 SF yellow" : "E1 RAI", c);
    send_rai[target] = 1;
    next_bit(target, start);
    #(sf ? 4000 * DS1_BIT : 5000 * E1_BIT);
    send_rai[target] = 0;
    next_bit(target, stop);
    settle(c, 40.0e6);

    check_change(sf ? "yellow declared" : "RAI declared", 1, 3, start, lower, upper);
    check_change(sf ? "yellow cleared" : "RAI cleared", 0, 3, stop, sf ? 2040 * DS1_BIT : lower,
                 sf ? 2110 * DS1_BIT : upper);
    check_quiet("loss of frame", 1);
    close_scenario(c, 0, 0, 0, 5'b01000, 0, 0);
  endtask

  // ESF yellow at the data-link bit that completes 256 bits of the pattern (one data-link bit every
  // 386 line bits, and the flags before it can complete a rotation a bit or two early). Yellow then
  // holds for 1 s, which no run reaches, so LOS by zeros, which clears it with the frame alignment,
  // ends the scenario.
  task automatic yellow_esf(int c);
    realtime start, zeros, stop;
    open_scenario("DS1 ESF yellow", c);
    send_rai[target] = 1;
    next_bit(target, start);
    #(260 * 386 * DS1_BIT);
    send_rai[target] = 0;
    #(2000 * DS1_BIT);
    send_zeros[target] = 1;
    next_bit(target, zeros);
    #(700 * DS1_BIT);
    send_zeros[target] = 0;
    next_bit(target, stop);
    settle(c, 60.0e6);

    check_change("yellow declared", 1, 3, start, 253 * 386 * DS1_BIT, 257 * 386 * DS1_BIT);
    check_change("yellow cleared by LOS", 0, 3, zeros, 174 * DS1_BIT, 175 * DS1_BIT);
    check_change("LOS declared", 1, 0, zeros, 174 * DS1_BIT, 175 * DS1_BIT);
    check_change("LOS cleared", 0, 0, stop, 174 * DS1_BIT, 191 * DS1_BIT);
    frame_back(c, stop + 174 * DS1_BIT, stop + 191 * DS1_BIT);
    check_quiet("AIS", 2);
    close_scenario(c, -1, -1, -1, 5'b01001, 0, -1);
  endtask

  // Framing errors one fewer than a loss of frame needs, spaced to clear the rule's memory
  task automatic framing_kept(int c);
    realtime last;
    int count = DS1[c] ? 1 : 2;
    open_scenario(DS1[c] ? (MULTIFRAME[c] ? "DS1 FPS error" : "DS1 Ft error") : "E1 FAS errors", c);
    plant(target, PLANT_FRAMING, count, last);
    #(DS1[c] ? 5 * 772 * DS1_BIT : 3 * 512 * E1_BIT);
    settle(c, 1.0e6);
    check_quiet("loss of frame", 1);
    follow(c);
    close_scenario(c, count, 0, 0, 5'b00000, 0, 0);
  endtask

  // Three FAS words in error in a row, or two FPS bits, lose frame at the last planted bit (E1:
  // bits 4 to 7 of the word follow it).
  task automatic framing_lost(int c);
    realtime last;
    bit ds1 = DS1[c];
    int count = ds1 ? 2 : 3;
    open_scenario(ds1 ? (MULTIFRAME[c] ? "DS1 FPS loss of frame" : "DS1 Ft loss of frame") : "E1 FAS loss of frame", c);
    plant(target, PLANT_FRAMING, count, last);
    settle(c, 40.0e6);
    if (!ds1) begin
      check_change("loss of frame declared", 1, 1, last, 4 * E1_BIT, 5 * E1_BIT);
      check_change("frame alignment", 0, 1, last, 1020 * E1_BIT, 1036 * E1_BIT);
      if (MULTIFRAME[c])
        check_change("multiframe alignment", 1, 4, fall_after[1], 27 * 256 * E1_BIT,
                     41 * 256 * E1_BIT + (fall_at[1] - fall_after[1]));
    end else begin
      check_change("loss of frame declared", 1, 1, last, 0.0, DS1_BIT);
      frame_back(c, last, last + DS1_BIT);
    end
    close_scenario(c, count, 0, 0, 5'b00010, 0, 0);
  endtask

  // Each planted CRC error flips one payload bit of its block, and each E-bit error is one E-bit
  // sent as 0. The sinks check the payload's PRBS against the bits they receive, so one flipped bit
  // counts three times, at itself and again 14 and 15 bits later where it feeds the check.
  task automatic counted(int c, plant_t kind, int count);
    realtime last;
    bit ds1 = DS1[c];
    open_scenario($sformatf("%s %0d %s", ds1 ? "DS1" : "E1", count, kind == PLANT_CRC ? "CRC errors" : "E-bit errors"), c);
    plant(target, kind, count, last);
    #(ds1 ? 2 * 4632 * DS1_BIT : 3 * 2048 * E1_BIT);
    settle(c, 1.0e6);
    check_quiet("loss of frame", 1);
    follow(c);
    close_scenario(c, 0, kind == PLANT_CRC ? count : 0, kind == PLANT_EBIT ? count : 0, 5'b00000, 0,
                   kind == PLANT_CRC ? 3 * count : 0);
  endtask

  // RUN
  initial begin
    bit good [2];
    string name = "e1_errors";
    realtime deadline;
    real acquire_ms = 80.0;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("bad=%s", bad));
    void'($value$plusargs("acquire_ms=%f", acquire_ms));
    #(20_000.0);

    // Circuits 1 to 3 are written disabled with their mode and framing first, then enabled. Every
    // other port keeps the reset mode, E1 with CRC-4.
    fork
      for (int e = 0; e < 2; e++) begin
        for (int c = 1; c < 4; c++) begin
          host_write(e, CIRCUIT_CONFIG + 15'(c), {29'd0, MULTIFRAME[c], DS1[c], 1'b0});
          host_write(e, CIRCUIT_CONFIG + 15'(c), {29'd0, MULTIFRAME[c], DS1[c], 1'b1});
        end
        host_write(e, INT_ENABLE, 32'h1);
      end
    join

    deadline = acquire_ms * 1.0e6;
    do begin
      #(1.0e6);
      good = '{1, 1};
      for (int d = 0; d < 3; d++)
        for (int c = 0; c < 16; c++)
          if (sink_status[d][c] != clean(c)) good[0] = 0;
      if (good[0]) begin
        bit image [2];
        fork
          image_good(0, image[0], 0);
          image_good(1, image[1], 0);
        join
        good[1] = image[0] && image[1];
      end
      $display("%0.3f ms: sinks %s, images %s", $realtime / 1.0e6, good[0] ? "aligned" : "acquiring",
               good[1] && good[0] ? "aligned" : "acquiring");
      $fflush();
    end while (!(good[0] && good[1]) && $realtime < deadline);

    if (!(good[0] && good[1])) begin
      fail($sformatf("no acquisition within %0.1f ms", acquire_ms));
      fork
        image_good(0, good[0], 1);
        image_good(1, good[1], 1);
      join
    end else begin
      #(1.0e6);
      armed = 1;
      case (name)
        "e1_los": begin
          los_zeros(0);
          if (bad == "") los_clock(0);
        end
        "e1_ais_rai": begin
          ais(0);
          if (bad == "") rai(0);
        end
        "e1_framing": begin
          framing_kept(0);
          framing_lost(0);
        end
        "e1_errors": begin
          framing_kept(0);
          if (bad == "") begin
            counted(0, PLANT_CRC, 5);
            counted(0, PLANT_EBIT, 7);
          end
        end
        "ds1_los": begin
          los_zeros(1);
          if (bad == "") los_clock(1);
        end
        "ds1_ais": ais(1);
        "ds1_esf_yellow": yellow_esf(1);
        "basic_sf": begin
          framing_kept(3);
          framing_lost(3);
          rai(3);
          framing_kept(2);
          framing_lost(2);
          rai(2);
        end
        "ds1_errors": begin
          framing_kept(1);
          if (bad == "") begin
            framing_lost(1);
            counted(1, PLANT_CRC, 4);
          end
        end
        default: fail($sformatf("unknown case %s", name));
      endcase
      scenario = "end";
      armed = 0;
      fork
        image_good(0, good[0], 1);
        image_good(1, good[1], 1);
      join

      // Every second the bench gave, and no other, reached SECONDS in both images.
      for (int e = 0; e < 2; e++) begin
        logic [31:0] seconds;
        host_read(e, SECONDS, seconds);
        expect_equal($sformatf("image %s SECONDS", e ? "B" : "A"), seconds, ticks);
      end
    end

    $display("%s", modem.summary(0));
    $display("%s", modem.summary(1));
    if (modem.violations != 0) fail($sformatf("modem: %0d violations, first %s", modem.violations, modem.first_violation));
    $display("simulated %0.3f ms, %0d checks passed", $realtime / 1.0e6, checks);
    $display("%s tb_top_faults %s%s", failures == 0 ? "PASS" : "FAIL", name, bad == "" ? "" : {" bad=", bad});
    $finish;
  end

endmodule
