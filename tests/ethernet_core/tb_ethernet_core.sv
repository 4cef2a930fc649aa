// Ethernet core of one image between four PHY-side ports, its SDRAM and a loop of its GFP stream.
module tb_ethernet_core;
  import eth_traffic::*;

  // CLOCKS
  logic core_clk, mem_clk, eth_tx_clk;
  tb_clock #(.FREQUENCY_HZ(75.0e6), .OFFSET_PPM(30.0)) core_source (.clk(core_clk));
  tb_clock #(.FREQUENCY_HZ(100.0e6), .OFFSET_PPM(30.0), .START_NS(0.3)) mem_source (.clk(mem_clk));
  tb_clock #(.FREQUENCY_HZ(125.0e6), .OFFSET_PPM(-40.0), .START_NS(1.9)) tx_source (.clk(eth_tx_clk));

  // The shifted SDRAM clock follows each mem_clk edge at the phase that clock_reset sets
  // (25 eighths of the 600 MHz VCO cycle).
  real sdram_phase_ns = 25 * 1000.0 / 600.0 / 8;
  logic sdram_clk_shifted = 0;
  always @(posedge mem_clk) fork #(sdram_phase_ns) sdram_clk_shifted = 1; join_none
  always @(negedge mem_clk) fork #(sdram_phase_ns) sdram_clk_shifted = 0; join_none

  // RESETS
  bit core_request = 1, mem_request = 1, tx_request = 1;
  logic core_reset = 1, mem_reset = 1, eth_tx_reset = 1;
  logic [1:0] eth_rx_reset = 2'b11;
  always @(posedge core_clk) core_reset <= core_request;
  always @(posedge mem_clk) mem_reset <= mem_request;
  always @(posedge eth_tx_clk) eth_tx_reset <= tx_request;

  // PHYS AND PADS
  logic [1:0] rxc, rx_ctl, txc, tx_ctl;
  logic [1:0][3:0] rxd, txd;
  logic [1:0] phy_drive, phy_value;
  logic mdc, mdio_out, mdio_enable, mdio_bus;

  assign mdio_bus = mdio_enable ? mdio_out : phy_drive[0] ? phy_value[0] : phy_drive[1] ? phy_value[1] : 1'b1;

  rgmii_phy #(.NAME("phy0"), .OFFSET_PPM(100.0), .START_NS(1.1), .PHY_ADDRESS(0)) phy0 (
    .rxc(rxc[0]), .rx_ctl(rx_ctl[0]), .rxd(rxd[0]), .txc(txc[0]), .tx_ctl(tx_ctl[0]), .txd(txd[0]),
    .mdc, .mdio(mdio_bus), .mdio_drive(phy_drive[0]), .mdio_value(phy_value[0]));
  rgmii_phy #(.NAME("phy1"), .OFFSET_PPM(-100.0), .START_NS(3.4), .PHY_ADDRESS(1)) phy1 (
    .rxc(rxc[1]), .rx_ctl(rx_ctl[1]), .rxd(rxd[1]), .txc(txc[1]), .tx_ctl(tx_ctl[1]), .txd(txd[1]),
    .mdc, .mdio(mdio_bus), .mdio_drive(phy_drive[1]), .mdio_value(phy_value[1]));

  always @(posedge rxc[0]) eth_rx_reset[0] <= core_request;
  always @(posedge rxc[1]) eth_rx_reset[1] <= core_request;

  logic [1:0][7:0] rx_data, tx_data;
  logic [1:0][1:0] rx_control, tx_control;

  for (genvar k = 0; k < 2; k++) begin : pads
    rgmii_pads port (
      .tx_clock(eth_tx_clk), .tx_data(tx_data[k]), .tx_control(tx_control[k]), .rx_clock(rxc[k]),
      .rx_data(rx_data[k]), .rx_control(rx_control[k]), .txc(txc[k]), .tx_ctl(tx_ctl[k]), .txd(txd[k]),
      .rx_ctl(rx_ctl[k]), .rxd(rxd[k]));
  end

  // SDRAM
  logic cke, cs_n, ras_n, cas_n, we_n, dq_enable;
  logic [12:0] address;
  logic [1:0] bank;
  logic [3:0] dqm;
  logic [31:0] dq_out, dq_in;

  logic sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [12:0] sdram_a;
  logic [1:0] sdram_ba;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;

  sdram_pads memory_pads (.*);

  logic part_clk, part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_host_drive;
  logic [12:0] part_a;
  logic [1:0] part_ba;
  logic [3:0] part_dqm;
  wire [31:0] part_dq;

  sdram_traces traces (
    .fpga_clk(sdram_clk), .fpga_cke(sdram_cke), .fpga_cs_n(sdram_cs_n), .fpga_ras_n(sdram_ras_n),
    .fpga_cas_n(sdram_cas_n), .fpga_we_n(sdram_we_n), .fpga_a(sdram_a), .fpga_ba(sdram_ba),
    .fpga_dqm(sdram_dqm), .fpga_drive(!memory_pads.data[0].tristate_pin), .fpga_dq(sdram_dq),
    .part_clk, .part_cke, .part_cs_n, .part_ras_n, .part_cas_n, .part_we_n, .part_a, .part_ba, .part_dqm,
    .part_host_drive, .part_drive(memory.drive_enable), .part_dq);

  sdram_model #(.NAME("sdram")) memory (
    .clk(part_clk), .cke(part_cke), .cs_n(part_cs_n), .ras_n(part_ras_n), .cas_n(part_cas_n),
    .we_n(part_we_n), .ba(part_ba), .a(part_a), .dqm(part_dqm), .dq(part_dq), .host_drive(part_host_drive));

  // REGISTERS
  class_maps maps = new();
  logic [1:0][2:0] default_class = '0;
  logic [23:0] pcp_map;
  logic [191:0] dscp_map;
  logic [7:0][5:0] class_threshold;

  initial begin
    pcp_map = maps.pcp_bits();
    dscp_map = maps.dscp_bits();
    for (int c = 0; c < 7; c++) class_threshold[c] = 6'(16 + 2 * c);
    class_threshold[7] = 6'd32;
  end

  // ETHERNET CORE
  logic eth_valid, eth_ready, eth_in_valid;
  logic [31:0] eth_data, eth_in_data;
  logic [2:0] eth_in_count;
  logic mdio_busy, rings_ready, queue_drop_event;
  logic [15:0] mdio_read_data;
  logic [14:0] total_slots;
  logic [7:0][11:0] ring_used;
  logic [3:0] eth_count_valid, eth_count_ready;
  logic [3:0][8:0] eth_count_index;
  logic [3:0][15:0] eth_count_amount;

  ethernet_core dut (
    .core_clk, .core_reset, .mem_clk, .mem_reset, .eth_tx_clk, .eth_tx_reset, .eth_rx_clk(rxc), .eth_rx_reset,
    .tx_data, .tx_control, .rx_data, .rx_control,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .address, .bank, .dqm, .dq_out, .dq_enable, .dq_in,
    .mdc, .mdio_out, .mdio_enable, .mdio_in(mdio_bus),
    .eth_valid, .eth_ready, .eth_data, .eth_in_valid, .eth_in_data, .eth_in_count,
    .default_class, .pcp_map, .dscp_map, .class_threshold,
    .mdio_command_valid(1'b0), .mdio_command_write(1'b0), .mdio_command_phy(5'd0), .mdio_command_register(5'd0),
    .mdio_command_data(16'd0), .mdio_busy, .mdio_read_data,
    .total_slots, .rings_ready, .ring_used, .queue_drop_event,
    .eth_count_valid, .eth_count_ready, .eth_count_index, .eth_count_amount
  );

  // MAPPER LOOP
  // The GFP stream passes the register slice that circuit_core puts in front of the mapper.
  // The mapper takes a word in mapper_percent of the cycles (19 is about the Ethernet share
  // of profile 0), and every word taken comes back as the demapper's next four bytes.
  int mapper_percent = 19;
  logic map_valid, map_ready;
  logic [31:0] map_data;
  longint words_mapped = 0, idles_mapped = 0;

  stream_register #(.WIDTH(32)) eth_slice (
    .clk(core_clk), .rst(core_reset), .in_valid(eth_valid), .in_ready(eth_ready), .in_data(eth_data),
    .out_valid(map_valid), .out_ready(map_ready), .out_data(map_data));

  always @(posedge core_clk) begin
    map_ready <= !core_reset && $urandom_range(99) < mapper_percent;
    eth_in_valid <= map_valid && map_ready;
    eth_in_data <= map_data;
    eth_in_count <= 3'd4;
    if (map_valid && map_ready) begin
      words_mapped++;
      if (map_data == 32'hB6AB31E0) idles_mapped++;
    end
  end

  // CHECKS
  int errors = 0;
  int shown = 0;

  function automatic void fail(string what);
    errors++;
    if (shown++ < 30) $display("FAIL tb_ethernet_core: %s at %0.3f us", what, $realtime / 1000.0);
  endfunction

  always @(posedge core_clk)
    if (!core_reset && rings_ready && !map_valid && $realtime > 10_000.0)
      fail("the GFP stream toward the mapper lost its valid");

  // COUNTER BANK
  // Channels 3 to 6 are taken with a random hold-off and summed by counter number.
  longint counters [512];

  always @(posedge core_clk)
    for (int i = 0; i < 4; i++) begin
      if (eth_count_valid[i] && eth_count_ready[i]) counters[eth_count_index[i]] += eth_count_amount[i];
      eth_count_ready[i] <= !core_reset && $urandom_range(99) < 80;
    end

  function automatic longint port_counter(int port, int number);
    return counters['h180 + 32 * port + number];
  endfunction

  // TRAFFIC
  // Both ports are offered frames at line rate while traffic_on is set: the eight classes by
  // VLAN PCP in turn, lengths of 64, 1,522 and random between, and every 16th frame a runt or
  // one with a bad FCS. The loop returns port k's frames to port k's transmitter.
  scoreboard board = new("loop");
  bit traffic_on = 0;
  longint offered_good [2], offered_runts [2], offered_fcs [2], offered_octets [2];
  int serial = 0;

  task automatic offer(int port);
    int i = 0;
    forever begin
      bytes_t frame;
      int class_number = i % 8;
      wait (traffic_on);
      if (i % 16 == 15) begin
        frame = make_frame(port, KIND_VLAN, class_number, serial++, i % 32 == 15 ? 40 : 200, i % 32 != 15);
        if (i % 32 == 15) offered_runts[port]++;
        else offered_fcs[port]++;
      end else begin
        int length = i % 5 == 0 ? 64 : i % 5 == 1 ? 1522 : $urandom_range(64, 1522);
        frame = make_frame(port, KIND_VLAN, class_number, serial++, length);
        board.expect_frame(port, maps.class_of(frame, port), frame);
        offered_good[port]++;
        offered_octets[port] += frame.size();
      end
      if (port == 0) begin
        phy0.send(frame, 12);
        while (phy0.symbols.size() > 3000) @(posedge rxc[0]);
      end else begin
        phy1.send(frame, 12);
        while (phy1.symbols.size() > 3000) @(posedge rxc[1]);
      end
      i++;
    end
  endtask

  initial fork
    offer(0);
    offer(1);
  join_none

  always @(posedge txc[0]) while (phy0.received.size() != 0) take(0, phy0.received.pop_front());
  always @(posedge txc[1]) while (phy1.received.size() != 0) take(1, phy1.received.pop_front());

  // A frame the scoreboard refuses is compared with the expected frame of its serial number.
  function automatic void take(int port, bytes_t frame);
    int class_number = maps.class_of(frame, port);
    int errors_before = board.errors;
    board.deliver(port, class_number, frame);
    if (board.errors != errors_before)
      foreach (board.expected[port][class_number][i])
        if (tag_sequence(board.expected[port][class_number][i]) == tag_sequence(frame)) begin
          bytes_t wanted = board.expected[port][class_number][i];
          int first = -1;
          for (int b = 0; b < wanted.size() && b < frame.size(); b++)
            if (wanted[b] != frame[b]) begin
              first = b;
              break;
            end
          $display("port %0d: serial %0d came with %0d bytes against %0d, first difference at byte %0d",
                   port, tag_sequence(frame), frame.size(), wanted.size(), first);
        end
  endfunction

  // RINGS READY
  // With +rings_check, rings_ready may read 1 only from tMRD (2 clocks) after the first LOAD MODE
  // REGISTER command on the SDRAM pins since the last mem_clk reset, and must rise within 20 us of
  // that point, or of the end of a core_clk reset alone. A mem_clk reset takes up to 8 core cycles
  // to reach rings_ready, so it may still read 1 for 110 ns after the reset begins.
  bit rings_check = 0;
  real mode_set_ns = -1.0;                  // LOAD MODE plus tMRD, -1 until one follows the reset
  real memory_reset_ns = 0.0, memory_release_ns = 0.0;
  bit memory_in_reset = 1;
  int early_cycles = 0;
  bit early_shown = 0;

  // The pins hold the command launched at the edge before, so tMRD ends one cycle from here.
  always @(posedge mem_clk)
    if (sdram_cke && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0000 && !memory_in_reset && mode_set_ns < 0.0)
      mode_set_ns = $realtime + 10.0;

  always @(posedge mem_clk) begin
    if (mem_reset) begin
      if (!memory_in_reset) memory_reset_ns = $realtime;
      mode_set_ns = -1.0;
      memory_release_ns = $realtime;
      early_shown = 0;
    end
    memory_in_reset = mem_reset;
  end

  always @(posedge core_clk)
    if (rings_check && rings_ready && (mode_set_ns < 0.0 || $realtime < mode_set_ns) &&
        $realtime > memory_reset_ns + 110.0) begin
      early_cycles++;
      if (!early_shown)
        fail($sformatf("rings_ready reads 1 %0.3f us after the mem_clk reset's release, before the SDRAM took LOAD MODE",
                       ($realtime - memory_release_ns) / 1000.0));
      early_shown = 1;
    end

  // A burst of traffic_us, drained until every expected frame is out or nothing moved for 100 us.
  task automatic traffic_burst();
    traffic_on = 1;
    #(traffic_us * 1000.0);
    traffic_on = 0;
    phy0.wait_sent();
    phy1.wait_sent();
    for (longint last = -1; board.pending_all() != last; ) begin
      last = board.pending_all();
      for (int wait_us = 0; wait_us < 100 && board.pending_all() != 0; wait_us++) #(1_000.0);
    end
    #(20_000.0);
  endtask

  // A host that waits for rings_ready lets traffic in at once, and nothing may then be refused.
  task automatic traffic_when_ready(string after, bit memory_restarts);
    real release_ns;
    wait (!core_reset && !mem_reset);
    release_ns = $realtime;
    fork
      wait (rings_ready);
      #(400_000.0);
    join_any
    if (!rings_ready) fail($sformatf("rings not ready 400 us after the %s", after));
    else begin
      if (memory_restarts ? mode_set_ns > 0.0 && $realtime > mode_set_ns + 20_000.0 : $realtime > release_ns + 20_000.0)
        fail($sformatf("rings ready %0.3f us after the %s, more than 20 us late", ($realtime - release_ns) / 1000.0, after));
      if (!memory_restarts) $display("rings ready %0.3f us after the %s", ($realtime - release_ns) / 1000.0, after);
      else if (mode_set_ns < 0.0) $display("rings ready %0.3f us after the %s, before LOAD MODE", ($realtime - release_ns) / 1000.0, after);
      else $display("rings ready %0.3f us after the %s, LOAD MODE and tMRD done at %0.3f us", ($realtime - release_ns) / 1000.0,
                    after, (mode_set_ns - release_ns) / 1000.0);
    end
    traffic_burst();
  endtask

  task automatic reset_domains(bit core, bit memory);
    core_request = core;
    mem_request = memory;
    #(1_000.0);
    core_request = 0;
    mem_request = 0;
  endtask

  // Power-up, a mem_clk reset alone, a core_clk reset with the mem_clk reset that the reset tree
  // gives it, and a core_clk reset alone, which leaves the SDRAM running.
  task automatic rings_sequence();
    #(1_000.0);
    core_request = 0;
    mem_request = 0;
    tx_request = 0;
    traffic_when_ready("power-up", 1);
    reset_domains(0, 1);
    traffic_when_ready("mem_clk reset", 1);
    reset_domains(1, 1);
    traffic_when_ready("core_clk and mem_clk reset", 1);
    reset_domains(1, 0);
    traffic_when_ready("core_clk reset", 0);
    $display("rings_ready read 1 early in %0d core cycles", early_cycles);
  endtask

  // RUN
  // +traffic_us sets the burst and +mapper_percent the loop's rate. Frames may be refused and
  // dropped at a transmit FIFO, in order within a class and each one counted, unless +lossless
  // is given.
  real traffic_us = 100.0;
  bit lossless = 0;
  longint delivered [2];

  initial begin
    real rings_at;
    void'($value$plusargs("traffic_us=%f", traffic_us));
    void'($value$plusargs("mapper_percent=%d", mapper_percent));
    lossless = $test$plusargs("lossless");
    foreach (board.lossy[p, c]) board.lossy[p][c] = !lossless;
    rings_check = $test$plusargs("rings_check");
    if (rings_check) begin
      rings_sequence();
      finish();
    end

    #(1_000.0);
    core_request = 0;
    mem_request = 0;
    tx_request = 0;
    fork
      begin
        wait (rings_ready);
        rings_at = $realtime;
      end
      begin
        #(400_000.0);
      end
    join_any
    if (!rings_ready) begin
      fail("rings not ready 400 us after the resets");
      finish();
    end
    $display("rings ready at %0.1f us", rings_at / 1000.0);

    // the controller's power-up takes 20,000 cycles of NOP and the mode setting after them
    #(230_000.0);
    traffic_burst();
    finish();
  end

  task automatic finish();
    for (int port = 0; port < 2; port++) begin
      longint refused_mac = 0, refused_queue = 0;
      for (int c = 0; c < 8; c++) begin
        delivered[port] += board.delivered[port][c];
        refused_mac += port_counter(port, 8 + c);
        refused_queue += port_counter(port, 16 + c);
      end
      $display("port %0d: %0d offered, %0d delivered; MAC good %0d, sent %0d, refused %0d at the MAC and %0d at admission, %0d dropped at the transmitter",
               port, offered_good[port], delivered[port], port_counter(port, 0), port_counter(port, 6), refused_mac,
               refused_queue, port_counter(port, 25));
      if (offered_good[port] - delivered[port] != refused_mac + refused_queue + port_counter(port, 25))
        fail($sformatf("port %0d: %0d of %0d good frames delivered", port, delivered[port], offered_good[port]));
      if (port_counter(port, 0) != offered_good[port] || port_counter(port, 1) != offered_octets[port])
        fail($sformatf("port %0d: good frame counters %0d and %0d octets, offered %0d and %0d", port,
                       port_counter(port, 0), port_counter(port, 1), offered_good[port], offered_octets[port]));
      if (port_counter(port, 2) != offered_fcs[port] || port_counter(port, 3) != offered_runts[port])
        fail($sformatf("port %0d: FCS error and runt counters %0d and %0d, offered %0d and %0d", port,
                       port_counter(port, 2), port_counter(port, 3), offered_fcs[port], offered_runts[port]));
      if (port_counter(port, 6) != phy_frames(port) || port_counter(port, 7) != phy_bytes(port))
        fail($sformatf("port %0d: sent counters %0d and %0d octets, the PHY took %0d and %0d", port,
                       port_counter(port, 6), port_counter(port, 7), phy_frames(port), phy_bytes(port)));
      if (port_counter(port, 24) != 0 || lossless && refused_mac + refused_queue + port_counter(port, 25) != 0)
        fail($sformatf("port %0d: %0d refused at the MAC, %0d at admission, %0d FCS errors over the loop, %0d transmit drops",
                       port, refused_mac, refused_queue, port_counter(port, 24), port_counter(port, 25)));
    end
    for (int n = 'h1C0; n < 'h1CB; n++)
      if (counters[n] != 0) fail($sformatf("queue counter 0x%03h reads %0d", 'h200 + n, counters[n]));
    if (total_slots != 0) fail($sformatf("%0d slots still in use", total_slots));
    errors += board.errors + phy0.errors + phy1.errors + memory.total_failures();
    $display("%0d words to the mapper, %0d of them idle", words_mapped, idles_mapped);
    memory.report();
    if (errors == 0) $display("PASS tb_ethernet_core");
    else $display("FAIL tb_ethernet_core: %0d errors", errors);
    $finish;
  endtask

  function automatic longint phy_frames(int port);
    return port == 0 ? phy0.frames_received : phy1.frames_received;
  endfunction

  function automatic longint phy_bytes(int port);
    return port == 0 ? phy0.bytes_received : phy1.bytes_received;
  endfunction

endmodule
