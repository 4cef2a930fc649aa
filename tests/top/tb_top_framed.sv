// Two images back to back with framed lines on all 32 circuits, judged by their own framers and by sinks.
module tb_top_framed;
  import tb_pkg::*;
  import framed_line_pkg::*;

  logic [15:0] a_rclk, a_rdata, a_tclk, a_tdata, b_rclk, b_rdata, b_tclk, b_tdata;
  logic [3:0] a_tx_lane, a_rx_lane, b_tx_lane, b_rx_lane;
  logic a_tx_fclk, a_rx_fclk, b_tx_fclk, b_rx_fclk;

  // BOARDS
  // As in the pin-level bench: references 100 ppm apart, Ethernet and SDRAM idle.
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
    .host_sck(a_sck), .host_cs_n(a_cs_n), .host_mosi(a_mosi), .host_miso(a_miso), .host_irq_n()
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
    .host_sck(b_sck), .host_cs_n(b_cs_n), .host_mosi(b_mosi), .host_miso(b_miso), .host_irq_n()
  );

  tb_modem modem (.*);

  // LINES
  // Circuits 0 to 5 are E1 with CRC-4, 6 to 13 E1 basic frame, 14 DS1 ESF and 15 DS1 SF. Only two
  // DS1 circuits are used because the bank's DS1 hunter serves one monitor at a time, so every DS1
  // monitor adds up to two multiframes to the acquisition.
  localparam logic [15:0] DS1 = 16'hC000;
  localparam logic [15:0] MULTIFRAME = 16'h403F;

  logic line_clk = 0;
  always #(5.0) line_clk = !line_clk;

  logic [4:0] sink_status [2][16];
  longint     sink_bits [2][16];
  int         sink_framing [2][16], sink_crc [2][16], sink_ebits [2][16], sink_payload [2][16], sink_moves [2][16];

  for (genvar c = 0; c < 16; c++) begin : line
    localparam real PPM = (c % 2 ? -1.0 : 1.0) * (DS1[c] ? 32.0 : 50.0);

    framed_source #(.CLOCK_MHZ(100.0), .OFFSET_PPM(PPM), .SEED(c + 1)) a_to_b (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .send_ais(1'b0),
      .send_zeros(1'b0), .send_rai(1'b0), .stop_clock(1'b0), .plant_valid(1'b0), .plant_kind(PLANT_FRAMING),
      .plant_count(16'd0), .rclk(a_rclk[c]), .rdata(a_rdata[c]), .bit_valid(), .bit_value(), .index(), .frame(),
      .position(), .planted_framing(), .planted_crc(), .planted_ebits(), .planted_at());

    framed_source #(.CLOCK_MHZ(100.0), .OFFSET_PPM(-PPM), .SEED(c + 101)) b_to_a (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .send_ais(1'b0),
      .send_zeros(1'b0), .send_rai(1'b0), .stop_clock(1'b0), .plant_valid(1'b0), .plant_kind(PLANT_FRAMING),
      .plant_count(16'd0), .rclk(b_rclk[c]), .rdata(b_rdata[c]), .bit_valid(), .bit_value(), .index(), .frame(),
      .position(), .planted_framing(), .planted_crc(), .planted_ebits(), .planted_at());

    framer_sink at_b (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .tclk(b_tclk[c]), .tdata(b_tdata[c]),
      .status(sink_status[0][c]), .bits(sink_bits[0][c]), .framing_errors(sink_framing[0][c]), .crc_errors(sink_crc[0][c]),
      .ebit_errors(sink_ebits[0][c]), .payload_errors(sink_payload[0][c]), .moves(sink_moves[0][c]));

    framer_sink at_a (
      .clk(line_clk), .ds1(DS1[c]), .multiframe(MULTIFRAME[c]), .ones_payload(1'b0), .tclk(a_tclk[c]), .tdata(a_tdata[c]),
      .status(sink_status[1][c]), .bits(sink_bits[1][c]), .framing_errors(sink_framing[1][c]), .crc_errors(sink_crc[1][c]),
      .ebit_errors(sink_ebits[1][c]), .payload_errors(sink_payload[1][c]), .moves(sink_moves[1][c]));
  end

  // CHECKS
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("FAIL %0.3f ms: %s", $realtime / 1.0e6, text);
  endfunction

  // SINK WATCH
  // From arming on, a sink must show no alarm and count no error, move or payload error.
  bit armed = 0;
  int sink_marks [2][16][5];
  int sink_alarms [2][16];

  function automatic void mark_sinks();
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 16; c++)
        sink_marks[d][c] = '{sink_framing[d][c], sink_crc[d][c], sink_ebits[d][c], sink_payload[d][c], sink_moves[d][c]};
  endfunction

  always @(posedge line_clk) if (armed)
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 16; c++)
        if (sink_status[d][c][3:0] != 0 || (MULTIFRAME[c] && !sink_status[d][c][4])) begin
          if (sink_alarms[d][c] == 0)
            fail($sformatf("%s sink of circuit %0d shows status %b", d ? "B-to-A" : "A-to-B", c, sink_status[d][c]));
          sink_alarms[d][c]++;
        end

  function automatic void check_sinks();
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 16; c++) begin
        int now [5] = '{sink_framing[d][c], sink_crc[d][c], sink_ebits[d][c], sink_payload[d][c], sink_moves[d][c]};
        if (now != sink_marks[d][c])
          fail($sformatf("%s sink of circuit %0d: framing %0d, CRC %0d, E-bits %0d, payload %0d, moves %0d since arming",
                         d ? "B-to-A" : "A-to-B", c, now[0] - sink_marks[d][c][0], now[1] - sink_marks[d][c][1],
                         now[2] - sink_marks[d][c][2], now[3] - sink_marks[d][c][3], now[4] - sink_marks[d][c][4]));
      end
  endfunction

  // HOST ACCESS
  localparam logic [14:0] INT_STATUS = 15'h0004;
  localparam logic [14:0] SNAPSHOT = 15'h0006;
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

  // A DS1 port is written disabled with its mode first, then enabled, as in the pin-level bench.
  task automatic configure(int e);
    for (int c = 0; c < 16; c++) begin
      logic [31:0] mode = {29'd0, MULTIFRAME[c], DS1[c], 1'b0};
      if (mode != 32'h4 || DS1[c]) begin
        host_write(e, CIRCUIT_CONFIG + 15'(c), mode);
        host_write(e, CIRCUIT_CONFIG + 15'(c), mode | 32'h1);
      end
    end
  endtask

  // The framers of an image are good when every line and egress monitor shows no alarm and the
  // multiframe is aligned where one is sent.
  task automatic image_good(int e, output bit good, input bit report);
    logic [31:0] line, egress;
    good = 1;
    for (int c = 0; c < 16; c++) begin
      host_read(e, CIRCUIT_STATUS + 15'(c), line);
      host_read(e, CIRCUIT_EGRESS + 15'(c), egress);
      if (line[3:0] != 0 || egress[3:0] != 0 || (MULTIFRAME[c] && !(line[4] && egress[4])) || line[8]) begin
        good = 0;
        if (report)
          fail($sformatf("image %s circuit %0d: CIRCUIT_STATUS %03h, CIRCUIT_EGRESS %02h", e ? "B" : "A", c, line, egress));
      end
    end
  endtask

  logic [31:0] counter_marks [2][128];

  task automatic read_counters(int e, output logic [31:0] values [128]);
    host_write(e, SNAPSHOT, 32'h1);
    for (int i = 0; i < 128; i++) host_read(e, COUNTERS + 15'(i), values[i]);
  endtask

  // Slips, framing, CRC and E-bit errors of every circuit must not move after arming, and no
  // circuit event may have been raised.
  task automatic check_image(int e);
    logic [31:0] now [128];
    logic [31:0] value;
    bit good;
    string names [8] = '{"slips", "container errors", "fill events", "framing errors", "CRC errors", "E-bit errors",
                         "line alarm seconds", "egress alarm seconds"};
    read_counters(e, now);
    for (int c = 0; c < 16; c++)
      foreach (names[k])
        if (k != 2 && now[8 * c + k] != counter_marks[e][8 * c + k])
          fail($sformatf("image %s circuit %0d: %s moved by %0d after arming", e ? "B" : "A", c, names[k],
                         now[8 * c + k] - counter_marks[e][8 * c + k]));
    host_read(e, CIRCUIT_EVENT, value);
    if (value != 0) fail($sformatf("image %s: CIRCUIT_EVENT %08h after arming", e ? "B" : "A", value));
    image_good(e, good, 1);
  endtask

  // RUN
  // Acquisition waits until every sink and every monitor of both images is aligned and quiet, then
  // 5 ms more. After arming, each end steps its profile twice down and back up while the checks run.
  initial begin
    bit good [2];
    realtime deadline;
    real acquire_ms = 80.0;
    void'($value$plusargs("acquire_ms=%f", acquire_ms));
    #(20_000.0);
    fork
      configure(0);
      configure(1);
    join

    deadline = acquire_ms * 1.0e6;
    do begin
      #(1.0e6);
      good = '{1, 1};
      for (int d = 0; d < 2; d++)
        for (int c = 0; c < 16; c++)
          if (sink_status[d][c][3:0] != 0 || (MULTIFRAME[c] && !sink_status[d][c][4])) good[0] = 0;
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
      #(5.0e6);
      fork
        read_counters(0, counter_marks[0]);
        read_counters(1, counter_marks[1]);
      join
      fork
        host_write(0, CIRCUIT_EVENT, 32'hFFFF_FFFF);
        host_write(1, CIRCUIT_EVENT, 32'hFFFF_FFFF);
      join
      mark_sinks();
      armed = 1;
      $display("%0.3f ms: armed", $realtime / 1.0e6);

      modem.request(0, 3);
      modem.request(1, 5);
      #(6.0e6);
      modem.request(0, 7);
      modem.request(1, 1);
      #(6.0e6);
      modem.request(0, 1);
      modem.request(1, 6);
      #(6.0e6);
      modem.request(0, 0);
      modem.request(1, 0);
      #(6.0e6);
      check_sinks();
      fork
        check_image(0);
        check_image(1);
      join
      if (modem.switches[0] != 4 || modem.switches[1] != 4)
        fail($sformatf("profile switches A %0d, B %0d, expected 4 each", modem.switches[0], modem.switches[1]));
    end
    $display("%s", modem.summary(0));
    $display("%s", modem.summary(1));
    if (modem.violations != 0) fail($sformatf("modem: %0d violations, first %s", modem.violations, modem.first_violation));
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 16; c++)
        $display("%s circuit %0d: sink bits %0d, alarms %0d, framing %0d, CRC %0d, E-bits %0d, payload %0d, moves %0d",
                 d ? "B-to-A" : "A-to-B", c, sink_bits[d][c], sink_alarms[d][c], sink_framing[d][c], sink_crc[d][c],
                 sink_ebits[d][c], sink_payload[d][c], sink_moves[d][c]);
    $display("simulated %0.3f ms", $realtime / 1.0e6);
    $display("%s tb_top_framed", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
