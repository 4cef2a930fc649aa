// Two complete images on their pins, back to back through the modem and radio model.
module tb_top;
  import tb_pkg::*;

  localparam string BENCH = "tb_top";

  logic [15:0] a_rclk, a_rdata, a_tclk, a_tdata, b_rclk, b_rdata, b_tclk, b_tdata;
  logic [3:0] a_tx_lane, a_rx_lane, b_tx_lane, b_rx_lane;
  logic a_tx_fclk, a_rx_fclk, b_tx_fclk, b_rx_fclk;

  `include "scenario.svh"

  // BOARDS
  // The two references are 100 ppm apart. Ethernet, SDRAM and the host are left idle here.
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
    .line_rclk(a_rclk), .line_rdata(a_line_rdata), .line_tclk(a_tclk), .line_tdata(a_tdata),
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
    .line_rclk(b_rclk), .line_rdata(b_line_rdata), .line_tclk(b_tclk), .line_tdata(b_tdata),
    .sdram_clk(), .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(),
    .sdram_a(), .sdram_ba(), .sdram_dqm(), .sdram_dq(b_sdram_dq),
    .eth0_txc(), .eth0_tx_ctl(), .eth0_txd(), .eth0_rxc(1'b0), .eth0_rx_ctl(1'b0), .eth0_rxd(4'h0), .eth0_reset_n(),
    .eth1_txc(), .eth1_tx_ctl(), .eth1_txd(), .eth1_rxc(1'b0), .eth1_rx_ctl(1'b0), .eth1_rxd(4'h0), .eth1_reset_n(),
    .eth_mdc(), .eth_mdio(b_mdio),
    .mdm_tx_clk(b_tx_fclk), .mdm_tx_lane(b_tx_lane), .mdm_rx_clk(b_rx_fclk), .mdm_rx_lane(b_rx_lane),
    .host_sck(b_sck), .host_cs_n(b_cs_n), .host_mosi(b_mosi), .host_miso(b_miso), .host_irq_n()
  );

  tb_modem modem (.*);

  // HOST
  // Line modes are host registers. A DS1 port is first written disabled with its new mode,
  // because an enabled port refuses a change of mode, and then enabled.
  localparam logic [14:0] DOMAIN_RESET = 15'h0003;
  localparam logic [14:0] CIRCUIT_CONFIG = 15'h0100;
  localparam logic [14:0] ID = 15'h0000;

  task automatic configure(int e);
    logic [31:0] value;
    for (int c = 0; c < 16; c++)
      if (LINE_MODE[c]) begin
        if (e == 0) begin
          a_host.write_word(CIRCUIT_CONFIG + 15'(c), 32'h6);
          a_host.write_word(CIRCUIT_CONFIG + 15'(c), 32'h7);
        end else begin
          b_host.write_word(CIRCUIT_CONFIG + 15'(c), 32'h6);
          b_host.write_word(CIRCUIT_CONFIG + 15'(c), 32'h7);
        end
      end
    if (e == 0) a_host.read_word(ID, value);
    else b_host.read_word(ID, value);
    if (value !== 32'h444E5054) begin
      $display("image %s: ID reads %h over SPI", e ? "B" : "A", value);
      script_errors++;
    end
  endtask

  initial begin
    #(20_000.0);
    fork
      configure(0);
      configure(1);
    join
  end

  // IMAGE HOOKS
  // "image A reset mdm_rx" holds one clock domain of one image in reset for 10 us through the
  // host register. A core_clk reset clears the host registers, so the line modes are set again.
  task automatic image_command(string name, string action, string domain);
    int bit_index;
    int e = name == "B";
    if (action == "markers") begin
      marker_command(e, domain);
      return;
    end
    bit_index = reset_bit(action, domain);
    if (bit_index < 0) return;
    if (e == 0) a_host.write_word(DOMAIN_RESET, 32'(1) << bit_index);
    else b_host.write_word(DOMAIN_RESET, 32'(1) << bit_index);
    #(10_000.0);
    if (e == 0) a_host.write_word(DOMAIN_RESET, 32'h0);
    else b_host.write_word(DOMAIN_RESET, 32'h0);
    if (bit_index == 0) begin
      #(10_000.0);
      configure(e);
    end
  endtask

  // HOST COMMANDS
  // "host B write ADDRESS VALUE" writes a register, "host B expect_bits ADDRESS BITS" and
  // "host B expect_clear ADDRESS BITS" read one and check the bits set or clear, and
  // "host B swap_list P" rewrites run list P with the containers of circuits 0 and 1 exchanged,
  // through the unlock, the wait for the list to open and the lock.
  localparam logic [14:0] LIST_CONTROL = 15'h0020;
  localparam logic [14:0] LIST_STATE = 15'h0021;
  localparam logic [14:0] LIST_CHECK = 15'h0022;
  localparam logic [14:0] RUN_ENTRY = 15'h4000;

  task automatic host_write(int e, logic [14:0] address, logic [31:0] value);
    if (e == 0) a_host.write_word(address, value);
    else b_host.write_word(address, value);
  endtask

  task automatic host_read(int e, logic [14:0] address, output logic [31:0] value);
    if (e == 0) a_host.read_word(address, value);
    else b_host.read_word(address, value);
  endtask

  task automatic swap_list(int e, int profile);
    logic [31:0] value;
    logic [17:0] entries [$];
    realtime deadline;
    for (int c = 0; c < 16; c++) entries.push_back({5'(c < 2 ? 1 - c : c), 13'd36});
    entries.push_back({5'd16, 13'(PAYLOAD_BYTES[profile] - 592)});
    entries.push_back({5'd31, 13'd0});
    host_write(e, LIST_CONTROL, 32'(profile) | 32'h100);
    deadline = $realtime + 10.0e6;
    do begin
      #(100_000.0);
      host_read(e, LIST_STATE, value);
    end while (!value[10 + profile] && $realtime < deadline);
    if (!value[10 + profile]) begin
      $display("script: list %0d of image %s did not open within 10 ms", profile, e ? "B" : "A");
      script_errors++;
      return;
    end
    $display("%0.3f ms: list %0d of image %s open for writing", $realtime / 1.0e6, profile, e ? "B" : "A");
    foreach (entries[i]) host_write(e, RUN_ENTRY + 15'(profile * 'h200 + i), 32'(entries[i]));
    host_write(e, LIST_CONTROL, 32'(profile) | 32'h200);
    #(100_000.0);
    host_read(e, LIST_CHECK, value);
    if (value[31] || !value[profile]) begin
      $display("script: list %0d of image %s failed its check (LIST_CHECK %h)", profile, e ? "B" : "A", value);
      script_errors++;
    end
    $display("%0.3f ms: list %0d of image %s locked", $realtime / 1.0e6, profile, e ? "B" : "A");
  endtask

  // COUNTER STEPS
  // "host B mark ADDRESS" keeps a counter's value, and "host B expect_step ADDRESS LOW:HIGH" (or
  // a single count) checks how far it has moved since. Each read follows a SNAPSHOT.
  localparam logic [14:0] SNAPSHOT = 15'h0006;
  logic [31:0] counter_marks [2][int];

  task automatic counter_step(int e, string name, string action, string address, string range);
    logic [31:0] value;
    int index = address.atohex();
    int colon = -1;
    int low, high, step;
    host_write(e, SNAPSHOT, 32'h1);
    host_read(e, 15'(index), value);
    if (action == "mark") begin
      counter_marks[e][index] = value;
      return;
    end
    for (int i = 0; i < range.len(); i++) if (range[i] == ":") colon = i;
    low = colon < 0 ? range.atoi() : range.substr(0, colon - 1).atoi();
    high = colon < 0 ? low : range.substr(colon + 1, range.len() - 1).atoi();
    if (range.len() == 0 || !counter_marks[e].exists(index)) begin
      $display("script: expect_step of %s on image %s needs a range and an earlier mark", address, name);
      script_errors++;
      return;
    end
    step = int'(value - counter_marks[e][index]);
    if (step < low || step > high) begin
      $display("FAIL image %s counter %s moved by %0d since its mark, expected %0d to %0d", name, address, step, low,
               high);
      script_errors++;
    end else
      $display("image %s counter %s moved by %0d since its mark", name, address, step);
  endtask

  // REPEATED CONTROL WORDS
  // "host A mark_repeats" keeps the repeat counter with the modem's count of copies sent again
  // and of messages, and "host A expect_repeats" checks the counter's move against them. A copy
  // that falls due as its ACK arrives is counted and never sent, so each message may add one.
  localparam logic [14:0] REPEATS = 15'h030D;
  int repeat_marks [2][$];

  task automatic repeat_count(int e, string name, string action);
    logic [31:0] value;
    int counted, sent_again, messages;
    host_write(e, SNAPSHOT, 32'h1);
    host_read(e, REPEATS, value);
    if (action == "mark_repeats") begin
      repeat_marks[e] = '{int'(value), modem.duplicates[e], modem.messages[e]};
      return;
    end
    if (repeat_marks[e].size() == 0) begin
      $display("script: expect_repeats on image %s needs an earlier mark_repeats", name);
      script_errors++;
      return;
    end
    counted = int'(value) - repeat_marks[e][0];
    sent_again = modem.duplicates[e] - repeat_marks[e][1];
    messages = modem.messages[e] - repeat_marks[e][2];
    if (counted < sent_again || counted > sent_again + messages) begin
      $display("FAIL image %s counted %0d repeats since its mark, for %0d copies sent again of %0d messages", name,
               counted, sent_again, messages);
      script_errors++;
    end else
      $display("image %s counted %0d repeats since its mark, for %0d copies sent again of %0d messages", name, counted,
               sent_again, messages);
  endtask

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
      "mark", "expect_step": counter_step(e, name, action, address, value);
      "mark_repeats", "expect_repeats": repeat_count(e, name, action);
      "swap_list": fork
        swap_list(e, address.atoi());
      join_none
      default: begin
        $display("script: unknown host action %s", action);
        script_errors++;
      end
    endcase
  endtask

  // DELAY MARKERS
  // "image A markers start" puts a 64-bit marker into every line input of image A every 0.25 ms
  // in place of the source's bits: a 48-bit word that overlaps itself at no shift, then the
  // marker's number. The delay runs from the RCLK rising edge that takes the marker's last bit
  // at the line input to the TCLK rising edge that presents it at the far output. The sinks see
  // the markers as bit errors, so a case with markers leaves them unarmed. "image A markers stop"
  // ends them, and "image A markers drain" waits until each is found or older than the limit.
  localparam logic [47:0] MARKER_WORD = 48'hE4B1_D287_3C5A;
  localparam real MARKER_PERIOD_NS = 250_000.0;
  localparam real STEP_BEFORE_NS = 500_000.0, STEP_AFTER_NS = 1.0e6;
  real delay_limit_ms = 10.0;             // the specification's limit
  real delay_budget_ms = 4.14;            // its worst case under the assumed modem latency
  bit marking [2];
  int delay_failures = 0;
  logic [15:0] a_line_rdata, b_line_rdata, a_marker_on, b_marker_on, a_marker_bit, b_marker_bit;

  assign a_line_rdata = a_rdata & ~a_marker_on | a_marker_bit & a_marker_on;
  assign b_line_rdata = b_rdata & ~b_marker_on | b_marker_bit & b_marker_on;

  initial begin
    void'($value$plusargs("delay_limit_ms=%f", delay_limit_ms));
    void'($value$plusargs("delay_budget_ms=%f", delay_budget_ms));
  end

  realtime marker_sent [2][16][int];      // markers on their way, by number
  realtime marker_late [2][16][int];      // markers past the limit, still looked for
  int markers_sent [2][16], markers_found [2][16];
  bit marker_due [2][16];

  function automatic void delay_fail(string what);
    if (delay_failures++ < 20) $display("FAIL %s", what);
  endfunction

  // Profile switches of each direction, as the modems take them
  realtime switch_time [2][$];
  int switch_from [2][$], switch_to [2][$];

  initial begin
    int seen [2] = '{0, 0};
    forever begin
      #(5_000.0);
      for (int d = 0; d < 2; d++)
        if (modem.radio_profile[d] != seen[d]) begin
          switch_time[d].push_back($realtime);
          switch_from[d].push_back(seen[d]);
          switch_to[d].push_back(modem.radio_profile[d]);
          seen[d] = modem.radio_profile[d];
        end
    end
  end

  // A marker belongs to a step when its last bit entered from 0.5 ms before the modem took the
  // switch to 1 ms after, and otherwise to the profile of its direction then.
  function automatic string delay_phase(int d, realtime sent);
    int profile = 0;
    foreach (switch_time[d][i]) begin
      if (sent >= switch_time[d][i] - STEP_BEFORE_NS && sent < switch_time[d][i] + STEP_AFTER_NS)
        return $sformatf("step %0d to %0d", switch_from[d][i], switch_to[d][i]);
      if (sent >= switch_time[d][i]) profile = switch_to[d][i];
    end
    return $sformatf("profile %0d", profile);
  endfunction

  real phase_low [2][16][string], phase_high [2][16][string];
  int phase_count [2][16][string];
  string phase_order [$];

  function automatic void marker_found(int d, int c, int number);
    real delay_ms;
    string phase;
    string where = $sformatf("%s circuit %0d", d ? "B-to-A" : "A-to-B", c);
    if (marker_late[d][c].exists(number)) begin
      delay_fail($sformatf("%s: marker %0d found %0.3f ms after it was sent, beyond the limit of %0.3f ms", where,
                           number, ($realtime - marker_late[d][c][number]) / 1.0e6, delay_limit_ms));
      marker_late[d][c].delete(number);
      return;
    end
    if (!marker_sent[d][c].exists(number)) begin
      delay_fail($sformatf("%s: marker %0d found at %0.3f ms, not on its way", where, number, $realtime / 1.0e6));
      return;
    end
    delay_ms = ($realtime - marker_sent[d][c][number]) / 1.0e6;
    phase = delay_phase(d, marker_sent[d][c][number]);
    marker_sent[d][c].delete(number);
    markers_found[d][c]++;
    if (!phase_count[d][c].exists(phase)) begin
      phase_count[d][c][phase] = 0;
      phase_low[d][c][phase] = delay_ms;
      phase_high[d][c][phase] = delay_ms;
      if (phase_order.find(name) with (name == phase).size() == 0) phase_order.push_back(phase);
    end
    phase_count[d][c][phase]++;
    if (delay_ms < phase_low[d][c][phase]) phase_low[d][c][phase] = delay_ms;
    if (delay_ms > phase_high[d][c][phase]) phase_high[d][c][phase] = delay_ms;
    if (delay_ms >= delay_limit_ms)
      delay_fail($sformatf("%s: marker %0d took %0.3f ms, at or above the limit of %0.3f ms", where, number, delay_ms,
                           delay_limit_ms));
    else if (delay_ms > delay_budget_ms)
      delay_fail($sformatf("%s: marker %0d took %0.3f ms, above the worst case of %0.3f ms", where, number, delay_ms,
                           delay_budget_ms));
  endfunction

  // Markers older than the limit are lost.
  function automatic int expire_markers(int d);
    int waiting = 0;
    for (int c = 0; c < 16; c++) begin
      int lost [$];
      foreach (marker_sent[d][c][number])
        if ($realtime - marker_sent[d][c][number] >= delay_limit_ms * 1.0e6) lost.push_back(number);
        else waiting++;
      foreach (lost[i]) begin
        delay_fail($sformatf("%s circuit %0d: marker %0d sent at %0.3f ms not found within %0.3f ms",
                             d ? "B-to-A" : "A-to-B", c, lost[i], marker_sent[d][c][lost[i]] / 1.0e6, delay_limit_ms));
        marker_late[d][c][lost[i]] = marker_sent[d][c][lost[i]];
        marker_sent[d][c].delete(lost[i]);
      end
    end
    return waiting;
  endfunction

  initial forever begin
    #(100_000.0);
    void'(expire_markers(0));
    void'(expire_markers(1));
  end

  task automatic marker_command(int d, string what);
    case (what)
      "start": marking[d] = 1;
      "stop": marking[d] = 0;
      "drain": while (expire_markers(d) != 0) #(10_000.0);
      default: begin
        $display("script: unknown markers command %s", what);
        script_errors++;
      end
    endcase
  endtask

  for (genvar d = 0; d < 2; d++) begin : marker_schedule
    initial forever begin
      wait (marking[d]);
      for (int c = 0; c < 16; c++) marker_due[d][c] = 1;
      #(MARKER_PERIOD_NS);
    end
  end

  // Line inputs: a bit goes out at the falling edge and is taken at the next rising edge.
  `define MARKER_INPUT(image, d) \
    logic [63:0] image``_word; \
    int image``_index = 64; \
    logic image``_on = 0, image``_bit = 0, image``_taken = 0; \
    assign image``_marker_on[c] = image``_on; \
    assign image``_marker_bit[c] = image``_bit; \
    always @(negedge image``_rclk[c]) begin \
      if (image``_index == 64 && marker_due[d][c]) begin \
        marker_due[d][c] = 0; \
        image``_word = {MARKER_WORD, 16'(markers_sent[d][c])}; \
        image``_index = 0; \
      end \
      image``_on = image``_index < 64; \
      if (image``_index < 64) begin \
        image``_bit = image``_word[63 - image``_index]; \
        image``_index++; \
        image``_taken = image``_index == 64; \
      end \
    end \
    always @(posedge image``_rclk[c]) \
      if (image``_taken) begin \
        image``_taken = 0; \
        marker_sent[d][c][markers_sent[d][c]] = $realtime; \
        markers_sent[d][c]++; \
      end

  for (genvar c = 0; c < 16; c++) begin : marker
    logic [63:0] a_window = '0, b_window = '0;

    `MARKER_INPUT(a, 0)
    `MARKER_INPUT(b, 1)

    // Far outputs
    always @(posedge b_tclk[c]) begin
      a_window = {a_window[62:0], b_tdata[c]};
      if (a_window[63:16] == MARKER_WORD) marker_found(0, c, int'(a_window[15:0]));
    end

    always @(posedge a_tclk[c]) begin
      b_window = {b_window[62:0], a_tdata[c]};
      if (b_window[63:16] == MARKER_WORD) marker_found(1, c, int'(b_window[15:0]));
    end
  end

  function automatic void delay_summary();
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 16; c++) begin
        string line = "";
        if (markers_sent[d][c] == 0) continue;
        foreach (phase_order[i])
          if (phase_count[d][c].exists(phase_order[i]))
            line = {line, $sformatf("; %s %0.3f..%0.3f ms (%0d)", phase_order[i], phase_low[d][c][phase_order[i]],
                                    phase_high[d][c][phase_order[i]], phase_count[d][c][phase_order[i]])};
        $display("delay %s circuit %2d %s: %0d markers, %0d found%s", d ? "B-to-A" : "A-to-B", c,
                 LINE_MODE[c] ? "DS1" : "E1 ", markers_sent[d][c], markers_found[d][c], line);
      end
  endfunction

  // A marker still on its way at the end has not been judged, which fails as well.
  function automatic int delay_verdict();
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 16; c++) begin
        if (marker_sent[d][c].size() != 0)
          delay_fail($sformatf("%s circuit %0d: %0d markers still on their way at the end", d ? "B-to-A" : "A-to-B", c,
                               marker_sent[d][c].size()));
        if (markers_sent[d][c] != 0 && markers_found[d][c] == 0)
          delay_fail($sformatf("%s circuit %0d: no marker found", d ? "B-to-A" : "A-to-B", c));
      end
    return delay_failures;
  endfunction

  // RECOVERY WATCH
  // The watch and the planted frame reach into each image's recovery channel by name.
  `define RECOVERY_WATCH(image, end_name) \
    tb_recovery_watch #(.NAME(end_name)) image``_watch ( \
      .clk(image.core.recovery.clk), .rst(image.core.recovery.rst), \
      .frame_valid(image.core.recovery.frame_valid), .frame_number(image.core.recovery.frame_number), \
      .restart(image.core.demap.restart), .lof(image.core.recovery.lof), .locked(image.core.recovery.locked), \
      .upd_valid(image.core.recovery.upd_valid), .upd_circuit(image.core.recovery.upd_circuit), \
      .upd_kind(image.core.recovery.upd_kind), .upd_ais(image.core.recovery.upd_ais), \
      .upd_slip(image.core.recovery.upd_slip), .trk_valid(image.core.recovery.trk_valid), \
      .trk_code(image.core.recovery.trk_code), .trk_frame(image.core.recovery.trk_frame));

  `RECOVERY_WATCH(image_a, "A")
  `RECOVERY_WATCH(image_b, "B")

  task automatic watch_restart(int e);
    if (e == 0) image_a_watch.watch_restart();
    else image_b_watch.watch_restart();
  endtask

  // A frame_valid forced 20 cycles after a real one breaks the spacing rule on purpose. The
  // demapper clears the register only at its next edge, so the planted pulse lasts two cycles.
  `define PLANT_FRAME(image) \
    begin \
      @(posedge image.core.recovery.clk iff image.core.recovery.frame_valid); \
      repeat (20) @(posedge image.core.recovery.clk); \
      force image.core.recovery.frame_valid = 1'b1; \
      @(posedge image.core.recovery.clk); \
      release image.core.recovery.frame_valid; \
    end

  task automatic plant_frame(int e);
    if (e == 0) `PLANT_FRAME(image_a)
    else `PLANT_FRAME(image_b)
  endtask

  function automatic int image_verdicts();
    return image_a_watch.verdict() + image_b_watch.verdict() + delay_verdict();
  endfunction

  function automatic void image_summaries();
    delay_summary();
  endfunction

  longint a_core_edges = 0, b_core_edges = 0;
  always @(posedge image_a.core_clk) a_core_edges++;
  always @(posedge image_b.core_clk) b_core_edges++;

  function automatic longint core_edges(int e);
    return e == 0 ? a_core_edges : b_core_edges;
  endfunction
endmodule
