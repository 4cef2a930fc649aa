// Two complete images on their pins with Ethernet traffic on both ports of each, over the radio model.
module tb_top_eth;
  import tb_pkg::*;
  import eth_traffic::*;

  localparam string BENCH = "tb_top_eth";

  logic [15:0] a_rclk, a_rdata, a_tclk, a_tdata, b_rclk, b_rdata, b_tclk, b_tdata;
  logic [3:0] a_tx_lane, a_rx_lane, b_tx_lane, b_rx_lane;
  logic a_tx_fclk, a_rx_fclk, b_tx_fclk, b_rx_fclk;

  `include "scenario.svh"

  // BOARDS
  logic a_ref_clk, b_ref_clk;
  logic board_reset_n = 0;
  tb_clock #(.FREQUENCY_HZ(25.0e6), .OFFSET_PPM(50.0)) a_reference (.clk(a_ref_clk));
  tb_clock #(.FREQUENCY_HZ(25.0e6), .OFFSET_PPM(-50.0), .START_NS(7.3)) b_reference (.clk(b_ref_clk));
  initial #(200.0) board_reset_n = 1;

  wire a_miso, b_miso;
  logic a_sck, a_cs_n, a_mosi, b_sck, b_cs_n, b_mosi;

  tb_spi_host a_host (.sck(a_sck), .cs_n(a_cs_n), .mosi(a_mosi), .miso(a_miso));
  tb_spi_host b_host (.sck(b_sck), .cs_n(b_cs_n), .mosi(b_mosi), .miso(b_miso));

  // ETHERNET AND SDRAM PINS OF ONE IMAGE
  // Each image has two PHYs, 100 ppm apart at the extremes, on one shared MDIO bus with a
  // pull-up, and its own SDRAM part model behind the pad and board delays of the SDRAM timing budget.
  `define IMAGE_PINS(image, ppm0, ppm1) \
    logic image``_sdram_clk, image``_sdram_cke, image``_sdram_cs_n, image``_sdram_ras_n, image``_sdram_cas_n; \
    logic image``_sdram_we_n; \
    logic [12:0] image``_sdram_a; \
    logic [1:0] image``_sdram_ba; \
    logic [3:0] image``_sdram_dqm; \
    wire [31:0] image``_sdram_dq; \
    wire image``_mdio; \
    logic image``_mdc; \
    logic [1:0] image``_txc, image``_tx_ctl, image``_rxc, image``_rx_ctl, image``_mdio_drive, image``_mdio_value; \
    logic [1:0][3:0] image``_txd, image``_rxd; \
    pullup (image``_mdio); \
    assign image``_mdio = image``_mdio_drive[0] ? image``_mdio_value[0] : \
                          image``_mdio_drive[1] ? image``_mdio_value[1] : 1'bz; \
    rgmii_phy #(.NAME(`"image``_phy0`"), .OFFSET_PPM(ppm0), .START_NS(1.1), .PHY_ADDRESS(0)) image``_phy0 ( \
      .rxc(image``_rxc[0]), .rx_ctl(image``_rx_ctl[0]), .rxd(image``_rxd[0]), .txc(image``_txc[0]), \
      .tx_ctl(image``_tx_ctl[0]), .txd(image``_txd[0]), .mdc(image``_mdc), .mdio(image``_mdio), \
      .mdio_drive(image``_mdio_drive[0]), .mdio_value(image``_mdio_value[0])); \
    rgmii_phy #(.NAME(`"image``_phy1`"), .OFFSET_PPM(ppm1), .START_NS(3.4), .PHY_ADDRESS(1)) image``_phy1 ( \
      .rxc(image``_rxc[1]), .rx_ctl(image``_rx_ctl[1]), .rxd(image``_rxd[1]), .txc(image``_txc[1]), \
      .tx_ctl(image``_tx_ctl[1]), .txd(image``_txd[1]), .mdc(image``_mdc), .mdio(image``_mdio), \
      .mdio_drive(image``_mdio_drive[1]), .mdio_value(image``_mdio_value[1])); \
    logic image``_part_clk, image``_part_cke, image``_part_cs_n, image``_part_ras_n, image``_part_cas_n; \
    logic image``_part_we_n, image``_part_host_drive; \
    logic [12:0] image``_part_a; \
    logic [1:0] image``_part_ba; \
    logic [3:0] image``_part_dqm; \
    wire [31:0] image``_part_dq; \
    sdram_traces image``_traces ( \
      .fpga_clk(image``_sdram_clk), .fpga_cke(image``_sdram_cke), .fpga_cs_n(image``_sdram_cs_n), \
      .fpga_ras_n(image``_sdram_ras_n), .fpga_cas_n(image``_sdram_cas_n), .fpga_we_n(image``_sdram_we_n), \
      .fpga_a(image``_sdram_a), .fpga_ba(image``_sdram_ba), .fpga_dqm(image``_sdram_dqm), \
      .fpga_drive(!image``_image.sdram.data[0].tristate_pin), .fpga_dq(image``_sdram_dq), \
      .part_clk(image``_part_clk), .part_cke(image``_part_cke), .part_cs_n(image``_part_cs_n), \
      .part_ras_n(image``_part_ras_n), .part_cas_n(image``_part_cas_n), .part_we_n(image``_part_we_n), \
      .part_a(image``_part_a), .part_ba(image``_part_ba), .part_dqm(image``_part_dqm), \
      .part_host_drive(image``_part_host_drive), .part_drive(image``_memory.drive_enable), .part_dq(image``_part_dq)); \
    sdram_model #(.NAME(`"image``_sdram`")) image``_memory ( \
      .clk(image``_part_clk), .cke(image``_part_cke), .cs_n(image``_part_cs_n), .ras_n(image``_part_ras_n), \
      .cas_n(image``_part_cas_n), .we_n(image``_part_we_n), .ba(image``_part_ba), .a(image``_part_a), \
      .dqm(image``_part_dqm), .dq(image``_part_dq), .host_drive(image``_part_host_drive));

  `IMAGE_PINS(a, 100.0, -100.0)
  `IMAGE_PINS(b, -60.0, 80.0)

  `define IMAGE(image) \
    downpour_top image``_image ( \
      .ref_clk(image``_ref_clk), .ref_clk_a(image``_ref_clk), .board_reset_n, \
      .line_rclk(image``_rclk), .line_rdata(image``_rdata), .line_tclk(image``_tclk), .line_tdata(image``_tdata), \
      .sdram_clk(image``_sdram_clk), .sdram_cke(image``_sdram_cke), .sdram_cs_n(image``_sdram_cs_n), \
      .sdram_ras_n(image``_sdram_ras_n), .sdram_cas_n(image``_sdram_cas_n), .sdram_we_n(image``_sdram_we_n), \
      .sdram_a(image``_sdram_a), .sdram_ba(image``_sdram_ba), .sdram_dqm(image``_sdram_dqm), .sdram_dq(image``_sdram_dq), \
      .eth0_txc(image``_txc[0]), .eth0_tx_ctl(image``_tx_ctl[0]), .eth0_txd(image``_txd[0]), \
      .eth0_rxc(image``_rxc[0]), .eth0_rx_ctl(image``_rx_ctl[0]), .eth0_rxd(image``_rxd[0]), .eth0_reset_n(), \
      .eth1_txc(image``_txc[1]), .eth1_tx_ctl(image``_tx_ctl[1]), .eth1_txd(image``_txd[1]), \
      .eth1_rxc(image``_rxc[1]), .eth1_rx_ctl(image``_rx_ctl[1]), .eth1_rxd(image``_rxd[1]), .eth1_reset_n(), \
      .eth_mdc(image``_mdc), .eth_mdio(image``_mdio), \
      .mdm_tx_clk(image``_tx_fclk), .mdm_tx_lane(image``_tx_lane), .mdm_rx_clk(image``_rx_fclk), \
      .mdm_rx_lane(image``_rx_lane), \
      .host_sck(image``_sck), .host_cs_n(image``_cs_n), .host_mosi(image``_mosi), .host_miso(image``_miso), \
      .host_irq_n());

  `IMAGE(a)
  `IMAGE(b)

  tb_modem modem (.*);

  // HOST
  localparam logic [14:0] DOMAIN_RESET = 15'h0003;
  localparam logic [14:0] SNAPSHOT = 15'h0006;
  localparam logic [14:0] CIRCUIT_CONFIG = 15'h0100;
  localparam logic [14:0] ID = 15'h0000;
  localparam logic [14:0] MDIO_COMMAND = 15'h0420;
  localparam logic [14:0] MDIO_STATUS = 15'h0421;
  localparam logic [14:0] CLASS_THRESHOLD = 15'h0410;

  // A write of CLASS_THRESHOLD is also taken into the ladder that the admission watch checks.
  task automatic host_write(int e, logic [14:0] address, logic [31:0] value);
    if (e == 0) a_host.write_word(address, value);
    else b_host.write_word(address, value);
    if (address >= CLASS_THRESHOLD && address < CLASS_THRESHOLD + 15'd8)
      ladder[e][address - CLASS_THRESHOLD] = int'(value[5:0]);
  endtask

  task automatic host_read(int e, logic [14:0] address, output logic [31:0] value);
    if (e == 0) a_host.read_word(address, value);
    else b_host.read_word(address, value);
  endtask

  task automatic configure(int e);
    logic [31:0] value;
    for (int c = 0; c < 16; c++)
      if (LINE_MODE[c]) begin
        host_write(e, CIRCUIT_CONFIG + 15'(c), 32'h6);
        host_write(e, CIRCUIT_CONFIG + 15'(c), 32'h7);
      end
    host_read(e, ID, value);
    if (value !== 32'h444E5054) begin
      $display("image %s: ID reads %h over SPI", e ? "B" : "A", value);
      script_errors++;
    end
  endtask

  // One MDIO read of each PHY through the host registers
  task automatic check_mdio(int e);
    logic [31:0] value;
    for (int phy = 0; phy < 2; phy++) begin
      host_write(e, MDIO_COMMAND, 32'h8000_0000 | 32'(phy) << 21 | 32'(3) << 16);
      #(40_000.0);
      host_read(e, MDIO_STATUS, value);
      if (value[16] || value[15:0] != (16'h0DD0 | 16'(phy))) begin
        $display("FAIL image %s: MDIO read of PHY %0d register 3 gives %h", e ? "B" : "A", phy, value);
        script_errors++;
      end
    end
  endtask

  initial begin
    #(20_000.0);
    fork
      configure(0);
      configure(1);
    join
    fork
      check_mdio(0);
      check_mdio(1);
    join
  end

  // IMAGE HOOKS
  // "image A reset DOMAIN" holds one domain of one image in reset for 10 us. The receive
  // domains of the PHYs (eth0_rx, eth1_rx) are served here, the others by the scenario.
  task automatic image_command(string name, string action, string domain);
    int e = name == "B";
    int bit_index = domain == "eth0_rx" ? 3 : domain == "eth1_rx" ? 4 : reset_bit(action, domain);
    if (bit_index < 0) return;
    resets_taken[e][bit_index]++;
    // A frame on the wire is cut by an eth_tx_clk reset, and its PHY takes it without a failure.
    if (bit_index == 2)
      if (e == 0) begin
        a_phy0.cuts_allowed = 1;
        a_phy1.cuts_allowed = 1;
      end else begin
        b_phy0.cuts_allowed = 1;
        b_phy1.cuts_allowed = 1;
      end
    if (bit_index == 3 || bit_index == 4) begin
      receive_reset(e, bit_index - 3, bit_index);
      return;
    end
    host_write(e, DOMAIN_RESET, 32'(1) << bit_index);
    #(10_000.0);
    host_write(e, DOMAIN_RESET, 32'h0);
    if (bit_index == 0) begin
      #(10_000.0);
      configure(e);
    end
  endtask

  // A PHY receive domain is reset inside a 1,522-byte frame, which must be counted at + 5, and
  // the next frame's preamble is on the pins in the first cycle after the receiver's reset ends.
  // The port's offers pause around it, so no frame starts while the receiver is in reset.
  bit hold_port [2][2], long_once [2][2];

  task automatic receive_reset(int e, int port, int bit_index);
    if (!traffic_on[e]) begin
      $display("script: a receive reset needs the image's traffic on");
      script_errors++;
      return;
    end
    hold_port[e][port] = 1;
    wait_phy_idle(e, port);
    long_once[e][port] = 1;
    while (long_once[e][port]) #(100.0);
    #(2_000.0);
    host_write(e, DOMAIN_RESET, 32'(1) << bit_index);
    #(10_000.0);
    wait_phy_idle(e, port);
    // The release is watched from before the write, since the write's SPI transfer can end
    // after the receiver has left its reset.
    released[e][port] = 0;
    fork
      begin
        receiver_reset_end(e, port);
        hold_port[e][port] = 0;
      end
      begin
        receiver_reset_end(e, port);
        next_receive_edge(e, port);
        #(0.001);
        if (!phy_sending(e, port)) begin
          $display("FAIL image %s port %0d: no preamble in the first cycle after the receive reset",
                   e ? "B" : "A", port);
          script_errors++;
        end
        released[e][port] = 1;
      end
    join_none
    host_write(e, DOMAIN_RESET, 32'h0);
    while (!released[e][port]) #(100.0);
  endtask

  bit released [2][2];

  task automatic next_receive_edge(int e, int port);
    case ({e[0], port[0]})
      2'b00: @(posedge a_rxc[0]);
      2'b01: @(posedge a_rxc[1]);
      2'b10: @(posedge b_rxc[0]);
      default: @(posedge b_rxc[1]);
    endcase
  endtask

  task automatic wait_phy_idle(int e, int port);
    case ({e[0], port[0]})
      2'b00: a_phy0.wait_sent();
      2'b01: a_phy1.wait_sent();
      2'b10: b_phy0.wait_sent();
      default: b_phy1.wait_sent();
    endcase
  endtask

  function automatic bit phy_sending(int e, int port);
    case ({e[0], port[0]})
      2'b00: return a_phy0.sending_frame;
      2'b01: return a_phy1.sending_frame;
      2'b10: return b_phy0.sending_frame;
      default: return b_phy1.sending_frame;
    endcase
  endfunction

  task automatic receiver_reset_end(int e, int port);
    case ({e[0], port[0]})
      2'b00: @(negedge a_image.ethernet.receive[0].local_reset);
      2'b01: @(negedge a_image.ethernet.receive[1].local_reset);
      2'b10: @(negedge b_image.ethernet.receive[0].local_reset);
      default: @(negedge b_image.ethernet.receive[1].local_reset);
    endcase
  endtask

  int resets_taken [2][7];

  task automatic host_command(string name, string action, string address, string value);
    int e = end_index(name);
    logic [31:0] read;
    logic [31:0] bits = 32'(value.atohex());
    case (action)
      "write": host_write(e, 15'(address.atohex()), bits);
      "expect_bits", "expect_clear": begin
        host_read(e, 15'(address.atohex()), read);
        if (action == "expect_bits" ? (read & bits) != bits : (read & bits) != 0) begin
          $display("FAIL image %s register %s reads %h, expected bits %h %s", name, address, read, bits,
                   action == "expect_bits" ? "set" : "clear");
          script_errors++;
        end
      end
      "traffic": traffic_on[e] = address.atoi() != 0;
      "ethernet_verdict": ethernet_verdict(address == "" ? 1.5 : address.atoreal());
      "overload_verdict": begin
        exact_accounting = 1;
        ethernet_verdict(address == "" ? 1.5 : address.atoreal());
      end
      "watch_ladder": arm_ladder_watch(address.atoi() != 0);
      "count_order": count_order = address.atoi() != 0;
      "lengths": fixed_length[e] = address.atoi();
      "length": port_length[e][address.atoi()] = value.atoi();
      "class": port_class[e][address.atoi()] = value.atoi();
      "gap": port_gap[e][address.atoi()] = value.atoi();
      "measure": egress_armed[e] = address.atoi();
      "measure_verdict": egress_verdict(e);
      "window": close_window(e, address == "" ? -1 : address.atoi());
      "core_reset_pair": core_reset_pair(e);
      default: begin
        $display("script: unknown host action %s", action);
        script_errors++;
      end
    endcase
  endtask

  // ETHERNET TRAFFIC
  // Each port of each image is offered frames at line rate while its traffic is on: all eight
  // classes by VLAN PCP in turn, lengths from 64 to 1,522 bytes with the extremes often, and
  // every 16th frame a runt or one with a bad FCS. Direction e carries image e's receive ports
  // to the same ports of the other image.
  class_maps maps = new();
  scoreboard boards [2];
  bit traffic_on [2] = '{0, 0};
  longint offered_good [2][2], offered_runts [2][2], offered_fcs [2][2];
  int serial = 0;

  initial begin
    boards[0] = new("A-to-B Ethernet");
    boards[1] = new("B-to-A Ethernet");
    foreach (boards[e]) foreach (boards[e].lossy[p, c]) boards[e].lossy[p][c] = 1;
  end

  int fixed_length [2] = '{0, 0};         // every good frame this long, 0 for the mix
  int port_length [2][2];                 // overrides fixed_length for one port, 0 for none
  int port_class [2][2] = '{'{-1, -1}, '{-1, -1}};
  int port_gap [2][2] = '{'{12, 12}, '{12, 12}};
  longint offered_class [2][2][8];
  bit offered_kinds [2][2][$];            // 1 for a good frame, in sending order

  function automatic int pick_length(int e, int port, int i);
    if (port_length[e][port] != 0) return port_length[e][port];
    if (fixed_length[e] != 0) return fixed_length[e];
    case (i % 5)
      0: return 64;
      1: return 1522;
      default: return $urandom_range(64, 1522);
    endcase
  endfunction

  task automatic offer(int e, int port);
    int i = 0;
    forever begin
      bytes_t frame;
      int class_number = port_class[e][port] >= 0 ? port_class[e][port] : i % 8;
      wait (traffic_on[e]);
      wait (!hold_port[e][port] || long_once[e][port]);
      if (long_once[e][port]) begin
        frame = make_frame(port, KIND_VLAN, class_number, serial++, 1522);
        boards[e].expect_frame(port, maps.class_of(frame, port), frame);
        offered_good[e][port]++;
        offered_class[e][port][maps.class_of(frame, port)]++;
        offered_kinds[e][port].push_back(1);
        send_on(e, port, frame);
        long_once[e][port] = 0;
        i++;
        continue;
      end
      // A port held to one class sends good frames only.
      if (i % 16 == 15 && port_class[e][port] < 0) begin
        frame = make_frame(port, KIND_VLAN, class_number, serial++, i % 32 == 15 ? 40 : 200, i % 32 != 15);
        if (i % 32 == 15) offered_runts[e][port]++;
        else offered_fcs[e][port]++;
        offered_kinds[e][port].push_back(0);
      end else begin
        frame = make_frame(port, KIND_VLAN, class_number, serial++, pick_length(e, port, i));
        boards[e].expect_frame(port, maps.class_of(frame, port), frame);
        offered_good[e][port]++;
        offered_class[e][port][maps.class_of(frame, port)]++;
        offered_kinds[e][port].push_back(1);
      end
      send_on(e, port, frame);
      i++;
    end
  endtask

  task automatic send_on(int e, int port, bytes_t frame);
    case ({e[0], port[0]})
      2'b00: begin a_phy0.send(frame, port_gap[e][port]); while (a_phy0.symbols.size() > 3000) @(posedge a_rxc[0]); end
      2'b01: begin a_phy1.send(frame, port_gap[e][port]); while (a_phy1.symbols.size() > 3000) @(posedge a_rxc[1]); end
      2'b10: begin b_phy0.send(frame, port_gap[e][port]); while (b_phy0.symbols.size() > 3000) @(posedge b_rxc[0]); end
      default: begin b_phy1.send(frame, port_gap[e][port]); while (b_phy1.symbols.size() > 3000) @(posedge b_rxc[1]); end
    endcase
  endtask

  initial fork
    offer(0, 0);
    offer(0, 1);
    offer(1, 0);
    offer(1, 1);
  join_none

  // Frames on the far PHYs' receive side of their transmit pins
  always @(posedge b_txc[0]) while (b_phy0.received.size() != 0) take(0, 0, b_phy0.received.pop_front());
  always @(posedge b_txc[1]) while (b_phy1.received.size() != 0) take(0, 1, b_phy1.received.pop_front());
  always @(posedge a_txc[0]) while (a_phy0.received.size() != 0) take(1, 0, a_phy0.received.pop_front());
  always @(posedge a_txc[1]) while (a_phy1.received.size() != 0) take(1, 1, a_phy1.received.pop_front());

  longint delivered_bytes [2];

  function automatic void take(int e, int port, bytes_t frame);
    delivered_bytes[e] += frame.size();
    boards[e].deliver(port, maps.class_of(frame, port), frame);
  endfunction

  // ETHERNET VERDICT
  // "host A ethernet_verdict" reads the counters of both images over SPI after SNAPSHOT and
  // compares them with the scoreboards. Traffic must have drained by then.
  function automatic logic [14:0] port_counter(int port, int number);
    return 15'(32'h380 + 32 * port + number);
  endfunction

  task automatic read_counter(int e, logic [14:0] address, output longint value);
    logic [31:0] word;
    host_read(e, address, word);
    value = word;
  endtask

  int ethernet_failures = 0;

  function automatic void ethernet_fail(string what);
    ethernet_failures++;
    $display("FAIL %s", what);
  endfunction

  // Probes along the path, printed with the verdict
  longint path_words [2][4];
  `define PATH_PROBES(e, image) \
    always @(posedge image.core_clk) begin \
      path_words[e][0] += 32'(image.ethernet.frame_valid[0] && image.ethernet.frame_ready[0]) + \
                          32'(image.ethernet.frame_valid[1] && image.ethernet.frame_ready[1]); \
      path_words[e][1] += 32'(image.ethernet.eth_valid && image.ethernet.eth_ready && image.ethernet.eth_data != 32'hB6AB31E0); \
      path_words[e][2] += 32'(image.ethernet.eth_in_valid); \
      path_words[e][3] += 32'(image.ethernet.wr_valid[0]) + 32'(image.ethernet.wr_valid[1]); \
    end

  `PATH_PROBES(0, a_image)
  `PATH_PROBES(1, b_image)

  // THROUGHPUT WINDOWS
  // "host A window P" closes direction A's window, prints what it carried and opens the next one
  // at profile P (none when P is left out). Between the mapper's first and last frame tick in
  // the window it must take exactly the profile's Ethernet bytes a frame, within two words for
  // the window's edges. The share of frame bytes is taken only in cycles in which the queues hold
  // a frame.
  localparam int ETHERNET_BYTES [8] = '{7216, 5656, 4092, 3312, 2532, 1748, 968, 188};
  longint mapper_words [2][3];               // taken, taken while queued, frame words while queued

  `define WINDOW_PROBES(e, image) \
    always @(posedge image.core_clk) \
      if (image.ethernet.eth_valid && image.ethernet.eth_ready) begin \
        mapper_words[e][0]++; \
        if (image.ethernet.total_slots != 0) begin \
          mapper_words[e][1]++; \
          if (image.ethernet.eth_data != 32'hB6AB31E0) mapper_words[e][2]++; \
        end \
      end

  `WINDOW_PROBES(0, a_image)
  `WINDOW_PROBES(1, b_image)

  // Frame ticks of the mapper, the words taken up to each and the profile it builds
  longint ticks [2], words_at_tick [2];
  int tick_profile [2] = '{0, 0};
  bit window_mixed [2];

  `define TICK_PROBES(e, image) \
    always @(posedge image.core_clk) \
      if (image.core.map.frame_tick) begin \
        ticks[e]++; \
        words_at_tick[e] = mapper_words[e][0]; \
        if (int'(image.core.map.cur_profile) != tick_profile[e]) \
          $display("%0.3f ms: image %s builds profile %0d", $realtime / 1.0e6, e ? "B" : "A", image.core.map.cur_profile); \
        tick_profile[e] = int'(image.core.map.cur_profile); \
        if (windows[e].profile >= 0 && tick_profile[e] != windows[e].profile) window_mixed[e] = 1; \
      end

  `TICK_PROBES(0, a_image)
  `TICK_PROBES(1, b_image)

  typedef struct {
    int profile;
    realtime start;
    longint ticks, tick_words, words [3], delivered, written, read, memory_edges;
  } window_t;
  window_t windows [2] = '{'{profile: -1, default: 0}, '{profile: -1, default: 0}};

  function automatic window_t window_now(int e, int profile);
    window_t now;
    now.profile = profile;
    now.start = $realtime;
    now.ticks = ticks[e];
    now.tick_words = words_at_tick[e];
    now.words = mapper_words[e];
    now.delivered = delivered_bytes[e];
    now.written = e ? b_memory.words_written : a_memory.words_written;
    now.read = e ? b_memory.words_read : a_memory.words_read;
    now.memory_edges = e ? b_memory.edge_number : a_memory.edge_number;
    return now;
  endfunction

  function automatic void close_window(int e, int next_profile);
    window_t last = windows[e], now = window_now(e, next_profile);
    if (last.profile >= 0) begin
      real seconds = (now.start - last.start) * 1.0e-9;
      real frames = real'(now.ticks - last.ticks);
      real words = real'(now.tick_words - last.tick_words);
      real expected = frames * ETHERNET_BYTES[last.profile] / 4.0;
      real queued = real'(now.words[1] - last.words[1]);
      real written = real'(now.written - last.written), read = real'(now.read - last.read);
      $display("window %s profile %0d: %0.3f ms, %0.1f frames; mapper took %0.1f Ethernet bytes a frame (%0d), %0.1f%% of them frame bytes while queued (%0.0f words queued); %0.1f Mb/s delivered at the far PHYs; SDRAM %0.3f Gb/s written, %0.3f Gb/s read, data on %0.1f%% of its cycles",
               e ? "B" : "A", last.profile, seconds * 1.0e3, frames, 4.0 * words / frames,
               ETHERNET_BYTES[last.profile], queued == 0.0 ? 0.0 : 100.0 * (now.words[2] - last.words[2]) / queued,
               queued, 8.0e-6 * (now.delivered - last.delivered) / seconds, 32.0e-9 * written / seconds,
               32.0e-9 * read / seconds, 100.0 * (written + read) / (now.memory_edges - last.memory_edges));
      if (window_mixed[e])
        ethernet_fail($sformatf("window %s profile %0d: the mapper built another profile inside the window",
                                e ? "B" : "A", last.profile));
      if (frames < 1.0 || words < expected - 2.0 || words > expected + 2.0)
        ethernet_fail($sformatf("window %s profile %0d: mapper took %0.0f words in %0.1f frames, %0.0f expected",
                                e ? "B" : "A", last.profile, words, frames, expected));
    end
    windows[e] = now;
    window_mixed[e] = 0;
  endfunction

  task automatic ethernet_verdict(real settle_ms);
    longint value, sent, good, refused_mac [8], refused_queue [8], lost_rings [8], far_fcs, transmit_drops;
    longint cut_allowance, receive_cuts;
    realtime asked = $realtime;

    // The counters are read once both images' queues are empty and their last frames have
    // crossed the radio and the far transmitters, which the default settle of 1.5 ms covers
    // (1 ms of modem latency at most). A case whose latencies are shorter may give less. Queues
    // that stay busy for 30 ms fail the verdict.
    if (a_image.ethernet.total_slots != 0 || b_image.ethernet.total_slots != 0) begin
      while ((a_image.ethernet.total_slots != 0 || b_image.ethernet.total_slots != 0) && $realtime - asked < 30.0e6)
        #(10_000.0);
      if (a_image.ethernet.total_slots != 0 || b_image.ethernet.total_slots != 0)
        ethernet_fail("the queues did not drain within 30 ms of the verdict");
      #(settle_ms * 1.0e6);
      $display("%0.3f ms: counters read after the queues drained, %0.3f ms after the verdict was asked",
               $realtime / 1.0e6, ($realtime - asked) / 1.0e6);
    end
    for (int e = 0; e < 2; e++)
      $display("image %s: %0d words out of the receive FIFOs, %0d non-idle words to the mapper, %0d from the demapper, %0d to the transmitters; rings ready %b, %0d slots in use",
               e ? "B" : "A", path_words[e][0], path_words[e][1], path_words[e][2], path_words[e][3],
               e ? b_image.ethernet.rings_ready : a_image.ethernet.rings_ready,
               e ? b_image.ethernet.total_slots : a_image.ethernet.total_slots);
    host_write(0, SNAPSHOT, 1);
    host_write(1, SNAPSHOT, 1);
    for (int e = 0; e < 2; e++) begin
      string direction = e ? "B-to-A" : "A-to-B";
      int far = 1 - e;
      for (int c = 0; c < 8; c++) read_counter(e, 15'h03C0 + 15'(c), lost_rings[c]);
      $display("%s: queued frames lost by class (rings lost or damaged in the SDRAM) %p", direction, lost_rings);
      // Without a reset of mem_clk or core_clk these count only frames whose descriptor came
      // back damaged from the SDRAM.
      if (resets_taken[e][0] + resets_taken[e][1] == 0 && lost_rings.sum() != 0)
        ethernet_fail($sformatf("%s: %0d queued frames lost without a memory reset", direction, lost_rings.sum()));
      for (int port = 0; port < 2; port++) begin
        longint skipped_total = 0, delivered_total = 0;
        read_counter(e, port_counter(port, 0), good);
        read_counter(e, port_counter(port, 2), value);
        if (value != offered_fcs[e][port])
          ethernet_fail($sformatf("%s port %0d: FCS error counter %0d, offered %0d", direction, port, value,
                                  offered_fcs[e][port]));
        read_counter(e, port_counter(port, 5), receive_cuts);
        if (receive_cuts > resets_taken[e][3 + port])
          ethernet_fail($sformatf("%s port %0d: %0d frames counted with RX_ER, %0d receive resets", direction, port,
                                  receive_cuts, resets_taken[e][3 + port]));
        read_counter(e, port_counter(port, 3), value);
        if (value != offered_runts[e][port])
          ethernet_fail($sformatf("%s port %0d: runt counter %0d, offered %0d", direction, port, value,
                                  offered_runts[e][port]));
        for (int c = 0; c < 8; c++) begin
          read_counter(e, port_counter(port, 8 + c), refused_mac[c]);
          read_counter(e, port_counter(port, 16 + c), refused_queue[c]);
          skipped_total += boards[e].skipped[port][c];
          delivered_total += boards[e].delivered[port][c];
        end
        if (good + refused_mac.sum() + receive_cuts != offered_good[e][port])
          ethernet_fail($sformatf("%s port %0d: %0d good, %0d refused and %0d cut at the MAC, %0d offered", direction,
                                  port, good, refused_mac.sum(), receive_cuts, offered_good[e][port]));
        read_counter(far, port_counter(port, 6), sent);
        read_counter(far, port_counter(port, 24), far_fcs);
        read_counter(far, port_counter(port, 25), transmit_drops);
        if (sent != delivered_total)
          ethernet_fail($sformatf("%s port %0d: %0d frames sent by the far MAC, %0d seen by its PHY", direction,
                                  port, sent, delivered_total));
        if (far_fcs != 0 || transmit_drops != 0)
          $display("%s port %0d: %0d far-end FCS errors, %0d transmit drops", direction, port, far_fcs,
                   transmit_drops);
        // The transmit FIFO holds a radio frame's Ethernet bytes, so only a reset drops there.
        if (transmit_drops != 0 && resets_taken[far][2] == 0)
          ethernet_fail($sformatf("%s port %0d: %0d frames dropped at the far transmit FIFO without an eth_tx_clk reset",
                                  direction, port, transmit_drops));
        $display("%s port %0d: %0d offered, %0d delivered, %0d lost; refused at the MAC %p, at admission %p",
                 direction, port, offered_good[e][port], delivered_total, skipped_total, refused_mac, refused_queue);

        // Every good frame is delivered, cut by a receive reset, refused on the way, lost with the
        // rings (counted over both ports) or dropped at the far transmitter. Classes 6 and 7 lose
        // frames only to the first three, and to the far transmitter at its reset.
        if (offered_good[e][port] - delivered_total >
            refused_mac.sum() + refused_queue.sum() + lost_rings.sum() + transmit_drops + receive_cuts)
          ethernet_fail($sformatf("%s port %0d: %0d frames not delivered, %0d refused, %0d lost with the rings and %0d dropped at the far transmitter",
                                  direction, port, offered_good[e][port] - delivered_total,
                                  refused_mac.sum() + refused_queue.sum(), lost_rings.sum(), transmit_drops));
        // Frames in a far transmit FIFO, the one on the wire among them, are lost to an
        // eth_tx_clk reset there whatever their class, and counted with its drops.
        cut_allowance = (resets_taken[far][2] == 0 ? 0 : transmit_drops) + receive_cuts;
        for (int c = 6; c < 8; c++)
          if (boards[e].skipped[port][c] + boards[e].pending(port, c) >
              refused_mac[c] + refused_queue[c] + lost_rings[c] + cut_allowance)
            ethernet_fail($sformatf("%s port %0d: %0d frames of class %0d lost, %0d refused and %0d lost with the rings",
                                    direction, port, boards[e].skipped[port][c] + boards[e].pending(port, c), c,
                                    refused_mac[c] + refused_queue[c], lost_rings[c]));
        if (exact_accounting) check_accounting(e, port, refused_mac, refused_queue);
        else if (count_order) for (int c = 0; c < 7; c++)
          if (refused_mac[c] + refused_queue[c] < refused_mac[c + 1] + refused_queue[c + 1])
            ethernet_fail($sformatf("%s port %0d: class %0d refused %0d times, class %0d %0d times", direction, port,
                                    c, refused_mac[c] + refused_queue[c], c + 1,
                                    refused_mac[c + 1] + refused_queue[c + 1]));
      end
      ethernet_failures += boards[e].errors;
    end
    foreach (boards[e]) if (boards[e].errors != 0) $display("FAIL %s: %0d errors", boards[e].name, boards[e].errors);
    ethernet_failures += a_phy0.errors + a_phy1.errors + b_phy0.errors + b_phy1.errors;
    ethernet_failures += a_memory.total_failures() + b_memory.total_failures();
  endtask

  // COUNTERS ACROSS A CORE RESET
  // "host A core_reset_pair" resets core_clk of image A twice over SPI. The second write takes
  // effect inside the 512 cycles in which the counter bank clears after the first reset, so the
  // counts of frames that ended after the first reset are still waiting on the MACs' streams when
  // the second one begins. Short frames on both receive ports of A run across the first reset, and
  // five frames from image B leave A's port 0 transmitter across it. No frame ends at any port of
  // A after the second reset, so every port counter of A must then read 0.
  localparam string PORT_COUNTER_NAMES [26] = '{
    "good frames", "octets received", "FCS errors", "runts", "oversize frames", "RX_ER frames", "frames sent",
    "octets sent", "class 0 refused at the receive FIFO", "class 1 refused at the receive FIFO",
    "class 2 refused at the receive FIFO", "class 3 refused at the receive FIFO", "class 4 refused at the receive FIFO",
    "class 5 refused at the receive FIFO", "class 6 refused at the receive FIFO", "class 7 refused at the receive FIFO",
    "class 0 refused at admission", "class 1 refused at admission", "class 2 refused at admission",
    "class 3 refused at admission", "class 4 refused at admission", "class 5 refused at admission",
    "class 6 refused at admission", "class 7 refused at admission", "bad FCS over the radio", "transmit drops"};

  // The MACs take the core reset one cycle after the host unit, and the probe samples their
  // streams in the cycle their own reset begins.
  longint reset_cycle [2];
  bit core_reset_was [2], local_reset_was [2];
  int core_resets_begun [2], core_resets_ended [2];
  longint core_reset_began_at [2], core_reset_ended_at [2];
  realtime core_reset_began_time [2];
  bit [1:0] receive_waiting [2], transmit_waiting [2];

  `define CORE_RESET_PROBES(e, image) \
    always @(posedge image.core_clk) begin \
      reset_cycle[e]++; \
      if (image.core_reset && !core_reset_was[e]) begin \
        core_resets_begun[e]++; \
        core_reset_began_at[e] = reset_cycle[e]; \
        core_reset_began_time[e] = $realtime; \
      end \
      if (!image.core_reset && core_reset_was[e]) begin \
        core_resets_ended[e]++; \
        core_reset_ended_at[e] = reset_cycle[e]; \
      end \
      if (image.ethernet.core_local_reset && !local_reset_was[e]) begin \
        receive_waiting[e] = {image.ethernet.receive[1].mac.count_valid && !image.ethernet.receive[1].mac.count_ready, \
                              image.ethernet.receive[0].mac.count_valid && !image.ethernet.receive[0].mac.count_ready}; \
        transmit_waiting[e] = {image.ethernet.transmit[1].mac.count_valid && !image.ethernet.transmit[1].mac.count_ready, \
                               image.ethernet.transmit[0].mac.count_valid && !image.ethernet.transmit[0].mac.count_ready}; \
      end \
      core_reset_was[e] = image.core_reset; \
      local_reset_was[e] = image.ethernet.core_local_reset; \
    end

  `CORE_RESET_PROBES(0, a_image)
  `CORE_RESET_PROBES(1, b_image)

  // Carriers taken by each image's PHYs from its transmitters, with the start and end of the last one
  longint transmit_carriers [2][2];
  realtime transmit_start [2][2], transmit_end [2][2];

  `define TRANSMIT_PROBES(e, port, phy) \
    always @(posedge phy.tx_en) transmit_start[e][port] = $realtime; \
    always @(negedge phy.tx_en) begin \
      transmit_carriers[e][port]++; \
      transmit_end[e][port] = $realtime; \
    end

  `TRANSMIT_PROBES(0, 0, a_phy0)
  `TRANSMIT_PROBES(0, 1, a_phy1)
  `TRANSMIT_PROBES(1, 0, b_phy0)
  `TRANSMIT_PROBES(1, 1, b_phy1)

  function automatic bit ethernet_quiet();
    return !traffic_on[0] && !traffic_on[1] && a_image.ethernet.total_slots == 0 && b_image.ethernet.total_slots == 0 &&
           a_phy0.symbols.size() + a_phy1.symbols.size() + b_phy0.symbols.size() + b_phy1.symbols.size() == 0;
  endfunction

  task automatic offer_frames(int e, int port, int count, int length, int class_number);
    for (int i = 0; i < count; i++) begin
      bytes_t frame = make_frame(port, KIND_VLAN, class_number < 0 ? i % 8 : class_number, serial++, length);
      boards[e].expect_frame(port, maps.class_of(frame, port), frame);
      offered_good[e][port]++;
      offered_class[e][port][maps.class_of(frame, port)]++;
      offered_kinds[e][port].push_back(1);
      send_on(e, port, frame);
    end
  endtask

  // Writes the core bit of DOMAIN_RESET and returns once the image's core reset has begun and
  // ended as often as given, or after 20 us.
  task automatic reset_over_spi(int e, int count, string which, output bit done);
    realtime start;
    host_write(e, DOMAIN_RESET, 32'h1);
    start = $realtime;
    while ((core_resets_begun[e] < count || core_resets_ended[e] < count) && $realtime - start < 20_000.0)
      #(10.0);
    done = core_resets_ended[e] >= count;
    if (!done)
      ethernet_fail($sformatf("image %s: the %s DOMAIN_RESET write gave no core reset", e ? "B" : "A", which));
  endtask

  task automatic core_reset_pair(int e);
    string image = e ? "B" : "A";
    int far = 1 - e;
    int earlier = core_resets_begun[e];
    longint value, first_end, tick;
    bit done;
    longint carriers [2] = transmit_carriers[e];
    realtime start, long_start;
    real lead;

    if (!ethernet_quiet()) begin
      $display("script: core_reset_pair needs the traffic of both images off and their queues empty");
      script_errors++;
      return;
    end

    // The far mapper takes a radio frame's Ethernet bytes while the link carries the frame, which
    // takes 78.2 us at profile 0, so frames offered 80 us after a tick all go into the next radio
    // frame. The short frames reach the transmit FIFO while the long one is still on the wire, so
    // they follow it back to back, 672 ns apart.
    tick = ticks[far];
    while (ticks[far] == tick) #(100.0);
    #(80_000.0);
    offer_frames(far, 0, 1, 1522, 7);
    offer_frames(far, 0, 4, 64, 7);
    long_start = transmit_start[e][0];
    start = $realtime;
    while (transmit_start[e][0] == long_start && $realtime - start < 1.0e6) #(100.0);
    if (transmit_start[e][0] == long_start) begin
      ethernet_fail($sformatf("image %s port 0: no frame from image %s reached the transmitter within 1 ms", image,
                              far ? "B" : "A"));
      return;
    end
    long_start = transmit_start[e][0];

    // The first write takes effect about 4.9 us after it starts and the reset ends 13 cycles
    // later, so a start 6.1 us before the long frame ends leaves about 1 us of it after the reset.
    // Ten 64-byte frames on each receive port, 672 ns apart, end from 2.3 us before the first
    // reset to 1.6 us before the second.
    #(long_start + 1530 * 8.0 - 6_100.0 - $realtime);
    fork
      begin
        #(2_000.0);
        offer_frames(e, 0, 10, 64, -1);
        offer_frames(e, 1, 10, 64, -1);
      end
    join_none
    resets_taken[e][0] += 2;
    reset_over_spi(e, earlier + 1, "first", done);
    if (!done) return;
    first_end = core_reset_ended_at[e];
    #(300.0);
    reset_over_spi(e, earlier + 2, "second", done);
    if (!done) return;
    modem.restart(e);
    $display("%0.3f ms: image %s second core reset began %0d cycles after the first ended and %0.2f us after the last transmitted frame; counts waiting at the receivers %b, at the transmitters %b",
             $realtime / 1.0e6, image, core_reset_began_at[e] - first_end,
             (core_reset_began_time[e] - transmit_end[e][0]) / 1000.0, receive_waiting[e], transmit_waiting[e]);

    // Counts waiting at the second reset
    for (int port = 0; port < 2; port++)
      if (!receive_waiting[e][port])
        ethernet_fail($sformatf("image %s port %0d: no count was waiting on the receiver's stream when the second core reset began",
                                image, port));
    if (!transmit_waiting[e][0])
      ethernet_fail($sformatf("image %s port 0: no count was waiting on the transmitter's stream when the second core reset began",
                              image));
    lead = (core_reset_began_time[e] - transmit_end[e][0]) / 1000.0;
    if (transmit_carriers[e][0] != carriers[0] + 5 || transmit_carriers[e][1] != carriers[1] || lead < 1.0)
      ethernet_fail($sformatf("image %s: %0d and %0d frames sent on ports 0 and 1 by the second core reset, the last ending %0.2f us %s it, where 5 and 0 were due more than 1 us before it",
                              image, transmit_carriers[e][0] - carriers[0], transmit_carriers[e][1] - carriers[1],
                              lead < 0.0 ? -lead : lead, lead < 0.0 ? string'("after") : string'("before")));
    carriers = transmit_carriers[e];

    // The bank has cleared 512 cycles after the reset, and a stale count would be taken then.
    #(20_000.0);
    host_write(e, SNAPSHOT, 1);
    for (int port = 0; port < 2; port++)
      for (int number = 0; number < 26; number++) begin
        read_counter(e, port_counter(port, number), value);
        if (value != 0)
          ethernet_fail($sformatf("image %s port %0d: %s (0x%04h) reads %0d after the second core reset, 0 expected",
                                  image, port, PORT_COUNTER_NAMES[number], port_counter(port, number), value));
      end
    if (transmit_carriers[e] != carriers || boards[far].errors != 0)
      ethernet_fail($sformatf("image %s: %0d frames sent after the second core reset, %0d scoreboard errors", image,
                              transmit_carriers[e][0] + transmit_carriers[e][1] - carriers[0] - carriers[1],
                              boards[far].errors));
    $display("%0.3f ms: image %s port counters read after the second core reset", $realtime / 1.0e6, image);
    configure(e);
  endtask

  // EGRESS IDLES
  // "host A measure N" offers image A's traffic for exactly N radio frames of its mapper, from
  // one frame tick to another. The bench delineates the GFP stream that the mapper takes, byte
  // by byte, and counts in every radio frame the Ethernet bytes, the idle bytes among them and
  // the frames that end there. A radio frame counts as queued when a committed frame waited in
  // a ring at its tick. The far image counts the good frames its delineator hands to each
  // transmitter while it takes the same frame numbers. Frames are given the class of their port,
  // so each port of the image must be held to one class.
  int egress_armed [2];                      // radio frames asked for, until the window opens
  bit egress_open [2], egress_done [2];
  int egress_frames [2], egress_profile [2];
  longint egress_first [2], egress_end [2];  // frame numbers, the end one not in the window
  bit egress_mixed [2];
  longint frame_bytes [2], frame_idles [2];
  bit frame_queued [2];
  longint egress_bytes [2][2], egress_idles [2][2];  // [1] over the queued radio frames only
  int egress_queued [2];
  longint egress_offered [2][8], egress_near [2][8], egress_far [2][8];
  int far_state [2];                         // 0 before the window's first frame, 1 in it, 2 after
  int planted_egress = 0;
  int stream_left [2];                       // payload bytes still to come, 0 between frames
  int stream_header_bytes [2];
  logic [31:0] stream_header [2];
  bit stream_port [2], stream_lost [2];

  initial
    // +plant_egress=N adds N to the far count of the lowest class, a wrong count at one end.
    if ($value$plusargs("plant_egress=%d", planted_egress))
      $display("planted: far count of the lowest class off by %0d", planted_egress);

  // Core headers are XORed with 0xB6AB31E0 on the line, so an idle is exactly that word.
  function automatic void delineate(int e, logic [31:0] data);
    logic [31:0] mask = 32'hB6AB31E0;
    for (int i = 3; i >= 0; i--) begin
      if (stream_left[e] != 0) begin
        stream_left[e]--;
        if (stream_left[e] == 0 && egress_open[e] && port_class[e][stream_port[e]] >= 0)
          egress_near[e][port_class[e][stream_port[e]]]++;
        continue;
      end
      stream_header[e] = {stream_header[e][23:0], data[8 * i +: 8] ^ mask[8 * (3 - stream_header_bytes[e]) +: 8]};
      if (++stream_header_bytes[e] < 4) continue;
      stream_header_bytes[e] = 0;
      if (stream_header[e] == 32'h0) begin
        if (egress_open[e]) frame_idles[e] += 4;
      end else if (stream_header[e][30:16] < 15'd64 || stream_header[e][30:16] > 15'd2000) begin
        if (!stream_lost[e] && egress_armed[e] > 0)
          $display("%0.3f ms: image %s mapper stream not delineated, header %h", $realtime / 1.0e6, e ? "B" : "A",
                   stream_header[e]);
        stream_lost[e] = 1;
      end else begin
        stream_left[e] = int'(stream_header[e][30:16]);
        stream_port[e] = stream_header[e][31];
      end
    end
  endfunction

  function automatic void egress_cycle(int e, bit tick, longint number, int profile, bit waiting, bit taken,
                                       logic [31:0] data);
    if (tick) begin
      if (egress_open[e]) begin
        egress_bytes[e][0] += frame_bytes[e];
        egress_idles[e][0] += frame_idles[e];
        if (frame_queued[e]) begin
          egress_bytes[e][1] += frame_bytes[e];
          egress_idles[e][1] += frame_idles[e];
          egress_queued[e]++;
        end
        if (profile != egress_profile[e]) egress_mixed[e] = 1;
        if (++egress_frames[e] == egress_armed[e]) begin
          egress_open[e] = 0;
          egress_done[e] = 1;
          egress_end[e] = number;
          traffic_on[e] = 0;
          $display("%0.3f ms: image %s closes the egress window before frame %0d", $realtime / 1.0e6,
                   e ? "B" : "A", number);
        end
      end else if (egress_armed[e] > 0 && !egress_done[e]) begin
        egress_open[e] = 1;
        egress_first[e] = number;
        egress_profile[e] = profile;
        traffic_on[e] = 1;
        $display("%0.3f ms: image %s opens the egress window at frame %0d, profile %0d", $realtime / 1.0e6,
                 e ? "B" : "A", number, profile);
      end
      frame_bytes[e] = 0;
      frame_idles[e] = 0;
      frame_queued[e] = waiting;
    end
    if (!taken) return;
    if (egress_open[e]) frame_bytes[e] += 4;
    delineate(e, data);
  endfunction

  // The far image sees the window's frames by the numbers in their headers.
  function automatic void egress_far_cycle(int e, bit frame_valid, longint number, bit [1:0] handed);
    if (frame_valid && far_state[e] == 0 && (egress_open[e] || egress_done[e]) && number == egress_first[e])
      far_state[e] = 1;
    else if (frame_valid && far_state[e] == 1 && egress_done[e] && number == egress_end[e])
      far_state[e] = 2;
    if (far_state[e] != 1) return;
    for (int port = 0; port < 2; port++)
      if (handed[port] && port_class[e][port] >= 0) egress_far[e][port_class[e][port]]++;
  endfunction

  function automatic void egress_offer(int e, int port);
    if (egress_open[e] && port_class[e][port] >= 0) egress_offered[e][port_class[e][port]]++;
  endfunction

  `define EGRESS_PROBES(e, image, far_image, phy0, phy1) \
    always @(posedge image.core_clk) \
      egress_cycle(e, image.core.map.frame_tick, longint'(image.core.map.frame_count), int'(image.core.map.cur_profile), \
                   image.ethernet.queues.manager.ring_waiting != 0, image.ethernet.eth_valid && image.ethernet.eth_ready, \
                   image.ethernet.eth_data); \
    always @(posedge far_image.core_clk) \
      egress_far_cycle(e, far_image.core.demap.frame_valid, longint'(far_image.core.demap.frame_number), \
                       far_image.ethernet.wr_valid & far_image.ethernet.wr_last & far_image.ethernet.wr_good); \
    always @(posedge phy0.sending_frame) egress_offer(e, 0); \
    always @(posedge phy1.sending_frame) egress_offer(e, 1);

  `EGRESS_PROBES(0, a_image, b_image, a_phy0, a_phy1)
  `EGRESS_PROBES(1, b_image, a_image, b_phy0, b_phy1)

  // "host A measure_verdict" comes after the Ethernet verdict, once the queues have drained. It
  // prints the figures on one line of name=value pairs and fails unless the window closed at both
  // ends, the stream stayed delineated, every radio frame carried the profile's Ethernet bytes,
  // the two ends agree and every good frame offered was delivered. The mapper can end one frame
  // of a class more than the far end, since its last two words taken before the closing tick
  // can go into the next radio frame.
  function automatic void egress_verdict(int e);
    string image = e ? "B" : "A", figures;
    real expected;
    int lowest = -1;
    if (egress_armed[e] <= 0 || !egress_done[e] || far_state[e] != 2) begin
      ethernet_fail($sformatf("egress %s: the window did not close at both ends (%0d of %0d radio frames, far state %0d)",
                              image, egress_frames[e], egress_armed[e], far_state[e]));
      return;
    end
    for (int port = 0; port < 2; port++)
      if (port_class[e][port] < 0) ethernet_fail($sformatf("egress %s: port %0d has no class of its own", image, port));
    for (int c = 0; c < 8; c++) if (lowest < 0 && egress_offered[e][c] != 0) lowest = c;
    if (lowest >= 0) egress_far[e][lowest] += planted_egress;

    if (stream_lost[e]) ethernet_fail($sformatf("egress %s: the mapper's stream was not delineated", image));
    if (egress_mixed[e]) ethernet_fail($sformatf("egress %s: the mapper built another profile inside the window", image));
    expected = real'(egress_frames[e]) * ETHERNET_BYTES[egress_profile[e]];
    if (real'(egress_bytes[e][0]) < expected - 8.0 || real'(egress_bytes[e][0]) > expected + 8.0)
      ethernet_fail($sformatf("egress %s: mapper took %0d bytes in %0d radio frames, %0.0f expected", image,
                              egress_bytes[e][0], egress_frames[e], expected));
    for (int c = 0; c < 8; c++) begin
      if (egress_far[e][c] > egress_near[e][c] || egress_near[e][c] > egress_far[e][c] + 1)
        ethernet_fail($sformatf("egress %s class %0d: %0d frames ended in the window at the mapper, %0d handed over at the far end",
                                image, c, egress_near[e][c], egress_far[e][c]));
      if (egress_far[e][c] > egress_offered[e][c])
        ethernet_fail($sformatf("egress %s class %0d: %0d frames handed over at the far end, %0d offered", image, c,
                                egress_far[e][c], egress_offered[e][c]));
    end
    for (int port = 0; port < 2; port++)
      for (int c = 0; c < 8; c++)
        if (boards[e].delivered[port][c] != offered_class[e][port][c])
          ethernet_fail($sformatf("egress %s port %0d class %0d: %0d offered, %0d delivered", image, port, c,
                                  offered_class[e][port][c], boards[e].delivered[port][c]));

    figures = $sformatf("egress %s profile=%0d radio_frames=%0d queued_frames=%0d idle_percent=%0.2f queued_idle_percent=%0.2f",
                        image, egress_profile[e], egress_frames[e], egress_queued[e],
                        100.0 * egress_idles[e][0] / egress_bytes[e][0],
                        egress_bytes[e][1] == 0 ? 0.0 : 100.0 * egress_idles[e][1] / egress_bytes[e][1]);
    for (int c = 7; c >= 0; c--)
      if (egress_offered[e][c] != 0 || egress_far[e][c] != 0)
        figures = {figures, $sformatf(" class%0d_sent=%0d class%0d_offered=%0d class%0d_mapped=%0d", c, egress_far[e][c],
                                      c, egress_offered[e][c], c, egress_near[e][c])};
    $display("%s", figures);
  endfunction

  // CLASS LADDERS
  // With "host A watch_ladder 1" every admission decision of both images is checked against the
  // thresholds the host wrote, and every class test of the four receive FIFOs against the
  // specification's free-space ladder. A refusal must also find every lower class refused at the
  // same occupancy. The occupancy is read from the design: the queue manager's total in the
  // cycle stage 2 decides, and the receive FIFO's free words behind its last committed frame two
  // rx_clk cycles before the test, which is the figure the test uses.
  int ladder [2][8] = '{'{16, 18, 20, 22, 24, 26, 28, 32}, '{16, 18, 20, 22, 24, 26, 28, 32}};
  bit watch_ladder = 0, exact_accounting = 0, count_order = 1;
  int planted_class = -1, planted_threshold = 0;
  longint refused_queue_probe [2][2][8], refused_mac_probe [2][2][8];
  realtime first_refusal [2][8];
  int fewest_refused [2][8], most_admitted [2][8];

  initial begin
    string plant;
    foreach (first_refusal[e, c]) begin
      first_refusal[e][c] = -1.0;
      fewest_refused[e][c] = 1 << 20;
      most_admitted[e][c] = -1;
    end
    // +plant_ladder=C:Q checks admission against a threshold of Q MB for class C, a wrong ladder.
    if ($value$plusargs("plant_ladder=%s", plant)) begin
      planted_class = plant.substr(0, 0).atoi();
      planted_threshold = plant.substr(2, plant.len() - 1).atoi();
      $display("planted: class %0d checked against %0d MB", planted_class, planted_threshold);
    end
  end

  function automatic int threshold_slots(int e, int class_number);
    return 512 * (class_number == planted_class ? planted_threshold : ladder[e][class_number]);
  endfunction

  function automatic int free_words_needed(int class_number);
    return class_number == 7 ? 501 : 1002 + 48 * (6 - class_number);
  endfunction

  // The watch starts from the thresholds read back over SPI, which must be those written.
  task automatic arm_ladder_watch(bit on);
    logic [31:0] value;
    if (on)
      for (int e = 0; e < 2; e++)
        for (int c = 0; c < 8; c++) begin
          host_read(e, CLASS_THRESHOLD + 15'(c), value);
          if (int'(value[5:0]) != ladder[e][c])
            ethernet_fail($sformatf("image %s: CLASS_THRESHOLD of class %0d reads %0d, written %0d", e ? "B" : "A", c,
                                    value[5:0], ladder[e][c]));
        end
    watch_ladder = on;
  endtask

  int ladder_failures = 0;

  // Only the first 20 are printed, since one wrong threshold fails every decision near it.
  function automatic void ladder_fail(string what);
    if (!watch_ladder) return;
    ethernet_failures++;
    if (ladder_failures++ < 20) $display("FAIL %s", what);
  endfunction

  function automatic void admission_decision(int e, int port, int class_number, int total, int used, bit losing,
                                             bit admitted);
    string image = e ? "B" : "A";
    bit expected = !losing && used < 2048 && total < threshold_slots(e, class_number);
    if (!admitted) refused_queue_probe[e][port][class_number]++;
    if (!watch_ladder) return;
    if (admitted != expected)
      ladder_fail($sformatf("image %s %s class %0d at %0d slots in use (ring %0d), threshold %0d slots",
                            image, admitted ? string'("admitted") : string'("refused"), class_number, total, used,
                            threshold_slots(e, class_number)));
    if (admitted) begin
      if (total > most_admitted[e][class_number]) most_admitted[e][class_number] = total;
      return;
    end
    if (losing || used >= 2048) return;
    for (int lower = 0; lower < class_number; lower++)
      if (total < threshold_slots(e, lower))
        ladder_fail($sformatf("image %s refused class %0d at %0d slots in use, where class %0d would be admitted",
                              image, class_number, total, lower));
    if (first_refusal[e][class_number] < 0.0) begin
      first_refusal[e][class_number] = $realtime;
      $display("%0.3f ms: image %s refuses class %0d at admission for the first time, %0d slots in use",
               $realtime / 1.0e6, image, class_number, total);
    end
    if (total < fewest_refused[e][class_number]) fewest_refused[e][class_number] = total;
  endfunction

  `define ADMISSION_PROBE(e, image) \
    always @(posedge image.core_clk) \
      if (image.ethernet.queues.manager.stage2_valid && image.ethernet.queues.manager.stage2_kind == 2'd3) \
        admission_decision(e, int'(image.ethernet.queues.manager.stage2_source), \
                           int'(image.ethernet.queues.manager.stage2_queue), int'(image.ethernet.queues.manager.total), \
                           int'(image.ethernet.queues.manager.stage2_entry.used), image.ethernet.queues.manager.losing, \
                           image.ethernet.queues.manager.admit);

  `ADMISSION_PROBE(0, a_image)
  `ADMISSION_PROBE(1, b_image)

  // The class test of a frame is judged in the next cycle, when its outcome is registered, and
  // matched with the frames offered on the port in sending order.
  int free_history [2][2][2];
  bit test_pending [2][2], test_refuses [2][2];
  int test_class [2][2], test_free [2][2];
  longint class_tests [2][2], tests_refused [2][2][8];

  function automatic void class_test(int e, int port, bit decide, int class_number, int free_now, bit refused);
    string where = $sformatf("image %s port %0d", e ? "B" : "A", port);
    if (test_pending[e][port]) begin
      bit good = offered_kinds[e][port].size() != 0 ? offered_kinds[e][port].pop_front() : 0;
      test_pending[e][port] = 0;
      if (refused != test_refuses[e][port])
        ladder_fail($sformatf("%s %s class %0d with %0d words free, %0d needed", where,
                              refused ? string'("refused") : string'("kept"),
                              test_class[e][port], test_free[e][port], free_words_needed(test_class[e][port])));
      if (refused) begin
        if (tests_refused[e][port][test_class[e][port]]++ == 0)
          $display("%0.3f ms: %s refuses class %0d at its receive FIFO for the first time, %0d words free",
                   $realtime / 1.0e6, where, test_class[e][port], test_free[e][port]);
        if (good) refused_mac_probe[e][port][test_class[e][port]]++;
      end
    end
    if (decide) begin
      int free = free_history[e][port][1];
      if (offered_kinds[e][port].size() == 0) ladder_fail($sformatf("%s tested a frame that was not offered", where));
      class_tests[e][port]++;
      test_pending[e][port] = 1;
      test_class[e][port] = class_number;
      test_free[e][port] = free;
      test_refuses[e][port] = free < free_words_needed(class_number);
      if (test_refuses[e][port])
        for (int lower = 0; lower < class_number; lower++)
          if (free >= free_words_needed(lower))
            ladder_fail($sformatf("%s refused class %0d with %0d words free, where class %0d would be kept", where,
                                  class_number, free, lower));
    end
    free_history[e][port][1] = free_history[e][port][0];
    free_history[e][port][0] = free_now;
  endfunction

  `define CLASS_TEST_PROBE(e, image, k) \
    always @(posedge image.ethernet.receive[k].mac.rx_clk) \
      class_test(e, k, image.ethernet.receive[k].mac.classify_decide, int'(image.ethernet.receive[k].mac.frame_class), \
                 int'(image.ethernet.receive[k].mac.free_words), image.ethernet.receive[k].mac.refused);

  `CLASS_TEST_PROBE(0, a_image, 0)
  `CLASS_TEST_PROBE(0, a_image, 1)
  `CLASS_TEST_PROBE(1, b_image, 0)
  `CLASS_TEST_PROBE(1, b_image, 1)

  // With exact accounting, as in a case without resets, every refusal counter equals the
  // refusals the probes saw, and every frame offered of a class is delivered or refused.
  function automatic void check_accounting(int e, int port, longint refused_mac [8], longint refused_queue [8]);
    string where = $sformatf("%s port %0d", e ? "B-to-A" : "A-to-B", port);
    for (int c = 0; c < 8; c++) begin
      longint refused = refused_mac_probe[e][port][c] + refused_queue_probe[e][port][c];
      $display("%s class %0d: %0d offered, %0d refused at the MAC, %0d at admission, %0d delivered; the image admits it up to %0d slots in use%s",
               where, c, offered_class[e][port][c], refused_mac_probe[e][port][c], refused_queue_probe[e][port][c],
               boards[e].delivered[port][c], most_admitted[e][c], first_refusal[e][c] < 0.0 ? "" :
               $sformatf(" and refuses it from %0d, first at %0.3f ms", fewest_refused[e][c], first_refusal[e][c] / 1.0e6));
      if (refused_mac[c] != refused_mac_probe[e][port][c] || refused_queue[c] != refused_queue_probe[e][port][c])
        ethernet_fail($sformatf("%s class %0d: counters give %0d refused at the MAC and %0d at admission, the probes %0d and %0d",
                                where, c, refused_mac[c], refused_queue[c], refused_mac_probe[e][port][c],
                                refused_queue_probe[e][port][c]));
      // Refused frames behind the last delivered one are still waiting in the scoreboard.
      if (boards[e].delivered[port][c] + refused != offered_class[e][port][c] ||
          boards[e].skipped[port][c] + boards[e].pending(port, c) != refused)
        ethernet_fail($sformatf("%s class %0d: %0d offered, %0d refused, %0d delivered, %0d skipped, %0d waiting", where,
                                c, offered_class[e][port][c], refused, boards[e].delivered[port][c],
                                boards[e].skipped[port][c], boards[e].pending(port, c)));
    end
    if (offered_kinds[e][port].size() != 0 || class_tests[e][port] == 0)
      ethernet_fail($sformatf("%s: %0d class tests, %0d offered frames never tested", where, class_tests[e][port],
                              offered_kinds[e][port].size()));
  endfunction

  // RECOVERY WATCH
  `define RECOVERY_WATCH(image, end_name) \
    tb_recovery_watch #(.NAME(end_name)) image``_watch ( \
      .clk(image.core.recovery.clk), .rst(image.core.recovery.rst), \
      .frame_valid(image.core.recovery.frame_valid), .frame_number(image.core.recovery.frame_number), \
      .restart(image.core.demap.restart), .lof(image.core.recovery.lof), .locked(image.core.recovery.locked), \
      .upd_valid(image.core.recovery.upd_valid), .upd_circuit(image.core.recovery.upd_circuit), \
      .upd_kind(image.core.recovery.upd_kind), .upd_ais(image.core.recovery.upd_ais), \
      .upd_slip(image.core.recovery.upd_slip), .trk_valid(image.core.recovery.trk_valid), \
      .trk_code(image.core.recovery.trk_code), .trk_frame(image.core.recovery.trk_frame));

  `RECOVERY_WATCH(a_image, "A")
  `RECOVERY_WATCH(b_image, "B")

  task automatic watch_restart(int e);
    if (e == 0) a_image_watch.watch_restart();
    else b_image_watch.watch_restart();
  endtask

  task automatic plant_frame(int e);
    $display("script: plant_frame is not served by %s", BENCH);
    script_errors++;
  endtask

  // The verdict of the scenario calls these after its own checks.
  function automatic int image_verdicts();
    if (ladder_failures != 0) $display("FAIL %0d decisions against the ladders", ladder_failures);
    return a_image_watch.verdict() + b_image_watch.verdict() + ethernet_failures;
  endfunction

  function automatic void image_summaries();
  endfunction

  longint a_core_edges = 0, b_core_edges = 0;
  always @(posedge a_image.core_clk) a_core_edges++;
  always @(posedge b_image.core_clk) b_core_edges++;

  function automatic longint core_edges(int e);
    return e == 0 ? a_core_edges : b_core_edges;
  endfunction
endmodule
