// Counter bank testbench: seven increment streams at full rate, SNAPSHOT and counter reads over SPI.
module tb_host_counters;
  import host_tb_pkg::*;

  localparam int CHANNELS = 7;

  logic clk = 0, rst = 1;
  always #6.667 clk = !clk;
  always @(posedge clk) cycle++;

  // UNIT
  logic        sck, cs_n, mosi, miso, miso_enable, int_n;
  logic [6:0]  count_valid = '0, count_ready;
  logic [6:0][8:0]  count_index = '0;
  logic [6:0][15:0] count_amount = '0;
  logic [PROFILES-1:0][12:0] payload_bytes;
  logic [PROFILES-1:0][15:0] list_crc = '0;

  // The bank sees the bench's channels, or for the collectors test the circuit core's collectors
  // on channels 0 and 1.
  logic [6:0]       bank_valid;
  logic [6:0][8:0]  bank_index;
  logic [6:0][15:0] bank_amount;

  always_comb for (int p = 0; p < PROFILES; p++) payload_bytes[p] = 13'(ladder(p));

  host_unit dut (
    .clk, .rst,
    .spi_sck(sck), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso), .spi_miso_enable(miso_enable), .int_n,
    .domain_reset(), .second_tick(), .pll_locked(2'b11), .modem_clock_lost(1'b0),
    .frame_tick(1'b0), .frame_count('0),
    .ctl_tx_valid(), .ctl_tx_ready(1'b1), .ctl_tx_type(), .ctl_tx_arg(),
    .ctl_rx_valid(1'b0), .ctl_rx_type('0), .ctl_rx_arg('0),
    .modem_link_up(1'b1), .link_down(1'b0), .receive_locked(1'b1),
    .cur_profile(), .ann(), .nxt_profile(), .switch_frame(), .unu_mask(), .uack_mask(), .mism_mask(), .rdi(), .link_up(),
    .far_valid(1'b0), .far_cur('0), .far_nxt('0), .far_ann(1'b0), .far_lidx('0), .far_lcrc('0), .far_unu('0),
    .far_uack('0), .far_mism('0),
    .table_write(), .table_write_ready(1'b1), .table_profile(), .table_index(), .table_entry(), .table_check(),
    .payload_bytes, .list_crc, .list_valid('1), .list_checking('0),
    .circuit_enable(), .circuit_mode(), .circuit_framing(),
    .circuit_status('0), .circuit_freq('0), .circuit_error('0), .egress_status('0), .alarm_change('0),
    .service_fault('0), .circuit_alarm_event(1'b0),
    .port_class(), .pcp_map(), .dscp_map(), .class_threshold(),
    .mdio_command_valid(), .mdio_command_write(), .mdio_command_phy(), .mdio_command_register(), .mdio_command_data(),
    .mdio_busy(1'b0), .mdio_read_data('0), .phy_reset_n(),
    .total_slots('0), .rings_ready(1'b1), .ring_used('0), .queue_drop_event(1'b0),
    .lof_event(1'b0),
    .count_valid(bank_valid), .count_ready, .count_index(bank_index), .count_amount(bank_amount)
  );

  spi_master #(.NAME("host")) spi (.clk, .sck, .cs_n, .mosi, .miso, .miso_enable);

  // COLLECTORS
  // The collectors and the merge of the circuit core, with its sizes and its register slices.
  // Each collector input has a counter number of its own here, below 256, and the link's report
  // streams offer an increment in every cycle.
  localparam int RECOVERY_EVENTS = 21;
  localparam int FRAME_EVENTS = 38;
  localparam int RECOVERY_FIRST = 0, FRAME_FIRST = 32, CONTROL_FIRST = 80, LINK_RX_COUNTER = 90, LINK_TX_COUNTER = 91;

  function automatic logic [9*FRAME_EVENTS-1:0] numbered(int first, int count);
    logic [9*FRAME_EVENTS-1:0] list = '0;
    for (int i = 0; i < count; i++) list[9 * i +: 9] = 9'(first + i);
    return list;
  endfunction

  bit collectors_on = 0;
  logic [RECOVERY_EVENTS-1:0] recovery_pulse = '0;
  logic [FRAME_EVENTS-1:0]    frame_pulse = '0;
  logic [1:0]                 control_pulse = '0;
  logic                       link_on = 0;
  logic [1:0]                 link_valid, link_ready;
  logic [1:0][15:0]           link_amount = '0;
  logic [3:0]                 merge_valid, merge_ready;
  logic [3:0][8:0]            merge_index;
  logic [3:0][15:0]           merge_amount;
  logic                       frame_valid, frame_ready;
  logic [8:0]                 frame_index;
  logic [15:0]                frame_amount;
  logic [1:0]                 collected_valid, collected_ready, sliced_valid;
  logic [1:0][8:0]            collected_index, sliced_index;
  logic [1:0][15:0]           collected_amount, sliced_amount;

  event_collector #(.N(RECOVERY_EVENTS), .INDEX((9 * RECOVERY_EVENTS)'(numbered(RECOVERY_FIRST, RECOVERY_EVENTS))))
    recovery_events (
      .clk, .rst, .pulse(recovery_pulse), .count_valid(collected_valid[0]), .count_ready(collected_ready[0]),
      .count_index(collected_index[0]), .count_amount(collected_amount[0])
    );

  event_collector #(.N(FRAME_EVENTS), .INDEX(numbered(FRAME_FIRST, FRAME_EVENTS))) frame_events (
    .clk, .rst, .pulse(frame_pulse), .count_valid(frame_valid), .count_ready(frame_ready),
    .count_index(frame_index), .count_amount(frame_amount)
  );

  // Frame collector to merge input 0
  stream_register #(.WIDTH(25)) frame_channel_slice (
    .clk, .rst, .in_valid(frame_valid), .in_ready(frame_ready), .in_data({frame_index, frame_amount}),
    .out_valid(merge_valid[0]), .out_ready(merge_ready[0]), .out_data({merge_index[0], merge_amount[0]})
  );

  event_collector #(.N(2), .INDEX(18'(numbered(CONTROL_FIRST, 2)))) control_events (
    .clk, .rst, .pulse(control_pulse), .count_valid(merge_valid[1]), .count_ready(merge_ready[1]),
    .count_index(merge_index[1]), .count_amount(merge_amount[1])
  );

  assign link_valid = {2{link_on}};
  assign merge_valid[3:2] = {link_valid[1], link_valid[0]};
  assign link_ready = merge_ready[3:2];
  assign merge_index[3:2] = {9'(LINK_TX_COUNTER), 9'(LINK_RX_COUNTER)};
  assign merge_amount[3:2] = link_amount;

  counter_merge #(.N(4)) link_counts (
    .clk, .rst, .in_valid(merge_valid), .in_ready(merge_ready), .in_index(merge_index), .in_amount(merge_amount),
    .out_valid(collected_valid[1]), .out_ready(collected_ready[1]), .out_index(collected_index[1]),
    .out_amount(collected_amount[1])
  );

  for (genvar k = 0; k < 2; k++) begin : collector_slice
    stream_register #(.WIDTH(25)) slice (
      .clk, .rst, .in_valid(collected_valid[k]), .in_ready(collected_ready[k]),
      .in_data({collected_index[k], collected_amount[k]}), .out_valid(sliced_valid[k]), .out_ready(count_ready[k]),
      .out_data({sliced_index[k], sliced_amount[k]})
    );
  end

  assign bank_valid = collectors_on ? {count_valid[6:2], sliced_valid} : count_valid;
  assign bank_index = collectors_on ? {count_index[6:2], sliced_index} : count_index;
  assign bank_amount = collectors_on ? {count_amount[6:2], sliced_amount} : count_amount;

  // Events sent into the collectors and the link streams, by counter number, and the largest
  // count held by one input of each collector.
  longint sent [256];
  int     most_held [3] = '{0, 0, 0};

  initial foreach (sent[i]) sent[i] = 0;

  always @(posedge clk)
    if (collectors_on) begin
      for (int i = 0; i < RECOVERY_EVENTS; i++)
        if (int'(recovery_events.pending[i]) > most_held[0]) most_held[0] = int'(recovery_events.pending[i]);
      for (int i = 0; i < FRAME_EVENTS; i++)
        if (int'(frame_events.pending[i]) > most_held[1]) most_held[1] = int'(frame_events.pending[i]);
      for (int i = 0; i < 2; i++)
        if (int'(control_events.pending[i]) > most_held[2]) most_held[2] = int'(control_events.pending[i]);
    end

  always @(posedge clk)
    if (!rst) begin
      for (int i = 0; i < RECOVERY_EVENTS; i++) sent[RECOVERY_FIRST + i] += recovery_pulse[i];
      for (int i = 0; i < FRAME_EVENTS; i++) sent[FRAME_FIRST + i] += frame_pulse[i];
      for (int i = 0; i < 2; i++) sent[CONTROL_FIRST + i] += control_pulse[i];
      if (link_valid[0] && link_ready[0]) sent[LINK_RX_COUNTER] += link_amount[0];
      if (link_valid[1] && link_ready[1]) sent[LINK_TX_COUNTER] += link_amount[1];
      link_amount <= {16'($urandom_range(1, 20)), 16'($urandom_range(1, 20))};
    end

  // TRAFFIC
  typedef enum {IDLE, RANDOM, HOT, BYPASS, WRAP, LOWER, UPPER} traffic_t;
  traffic_t traffic = IDLE;
  int       hot_counter = 37;
  int       stride = 1, turn = 0;              // BYPASS cycles over stride counters from hot_counter

  // A channel keeps count_valid high until its increment is taken, and picks the next one then, so
  // count_valid never depends on count_ready in the same cycle.
  function automatic void next_increment(int c);
    case (traffic)
      IDLE: count_valid[c] <= 1'b0;
      RANDOM: begin
        count_valid[c] <= 1'b1;
        count_index[c] <= 9'($urandom_range(0, 511));
        count_amount[c] <= ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'd1;
      end
      HOT: begin
        count_valid[c] <= 1'b1;
        count_index[c] <= ($urandom_range(0, 1) == 0) ? 9'(hot_counter) : 9'($urandom_range(0, 511));
        count_amount[c] <= 16'($urandom_range(1, 1000));
      end
      BYPASS: begin
        count_valid[c] <= c == 2;
        count_index[c] <= 9'(hot_counter + turn % stride);
        if (c == 2) turn++;
        count_amount[c] <= 16'($urandom_range(1, 65535));
      end
      LOWER, UPPER: begin
        count_valid[c] <= 1'b1;
        count_index[c] <= 9'($urandom_range(0, 255) + (traffic == UPPER ? 256 : 0));
        count_amount[c] <= 16'($urandom_range(1, 9));
      end
      WRAP: begin
        count_valid[c] <= c == 0;
        count_index[c] <= 9'(hot_counter);
        count_amount[c] <= 16'hFFFF;
      end
    endcase
  endfunction

  // REFERENCE
  // An increment counts in the cycle its channel's valid and ready are both high. A SNAPSHOT that
  // takes effect in cycle w copies every counter as it stands with the increments of w included.
  logic [31:0] live [512], copy [512];
  longint      taken [CHANNELS], waited [CHANNELS], longest_wait [CHANNELS];
  int          snapshots = 0, reads_issued = 0, read_latency_errors = 0;
  longint      last_snapshot_cycle = -1;
  int          wait_limit = 15;

  initial begin
    foreach (live[i]) begin
      live[i] = 0;
      copy[i] = 0;
    end
    foreach (taken[c]) begin
      taken[c] = 0;
      waited[c] = 0;
      longest_wait[c] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      foreach (live[i]) begin
        live[i] = 0;
        copy[i] = 0;
      end
      count_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (bank_valid[c] && count_ready[c]) begin
          live[bank_index[c]] += 32'(bank_amount[c]);
          taken[c]++;
          waited[c] = 0;
        end else if (bank_valid[c]) begin
          waited[c]++;
          if (waited[c] > longest_wait[c]) longest_wait[c] = waited[c];
        end
        if (!count_valid[c] || count_ready[c]) next_increment(c);
      end
      if (dut.bus_write && dut.bus_address == 15'h0006 && dut.bus_wdata[0]) begin
        copy = live;
        snapshots++;
        last_snapshot_cycle = cycle;
      end
    end
  end

  // Every register read is answered five cycles after it is issued.
  logic [5:0] read_pipe = '0;

  always @(posedge clk) begin
    if (rst) read_pipe <= '0;
    else begin
      read_pipe <= {read_pipe[4:0], dut.bus_read};
      reads_issued += dut.bus_read;
      if (read_pipe[4] != dut.bus_rdata_valid) begin
        read_latency_errors++;
        fail($sformatf("register read answered %s", dut.bus_rdata_valid ? "without a read five cycles before" : "later than five cycles"));
      end
    end
  end

  // SPI ACCESS
  // Read data: in[k] is the bit sampled before rising edge k + 2, so word w starts at in[23 + 32 w].
  task automatic spi_read(logic [14:0] address, int count, output logic [31:0] words [$]);
    logic out [$], in [$], driven [$];
    out = {};
    for (int i = 15; i >= 0; i--) out.push_back(i == 15 ? 1'b1 : address[i]);
    repeat (8 + 32 * count) out.push_back(1'b0);
    spi.transfer(out, in, driven, -1);
    for (int i = 15; i < 23; i++)
      if (!driven[i] || in[i] !== 1'b0) fail($sformatf("turnaround bit %0d of a read of 0x%04h is %b, driven %b", i - 15,
                                                       address, in[i], driven[i]));
    words = {};
    for (int w = 0; w < count; w++) begin
      logic [31:0] word = '0;
      for (int i = 0; i < 32; i++) begin
        if (!driven[23 + 32 * w + i]) fail($sformatf("MISO not driven in word %0d of a read of 0x%04h", w, address));
        word = {word[30:0], in[23 + 32 * w + i]};
      end
      words.push_back(word);
    end
  endtask

  task automatic spi_write(logic [14:0] address, logic [31:0] data);
    logic out [$], in [$], driven [$];
    out = {};
    for (int i = 15; i >= 0; i--) out.push_back(i == 15 ? 1'b0 : address[i]);
    for (int i = 31; i >= 0; i--) out.push_back(data[i]);
    spi.transfer(out, in, driven, -1);
  endtask

  task automatic snapshot();
    spi_write(15'h0006, 32'd1);
  endtask

  // Reads COUNT counters from FIRST in one transaction and compares each with its copy.
  task automatic check_counters(int first, int count, string what);
    logic [31:0] words [$];
    logic [31:0] expected [512];
    int wrong = 0;
    expected = copy;
    spi_read(15'(16'h0200 + first), count, words);
    checks++;
    if (copy != expected) fail($sformatf("%s: a SNAPSHOT fell inside the read", what));
    for (int i = 0; i < count; i++)
      if (words[i] !== expected[first + i]) begin
        if (wrong < 5)
          fail($sformatf("%s: counter %0d (0x%04h) read 0x%08h, its copy is 0x%08h", what, first + i,
                         16'h0200 + first + i, words[i], expected[first + i]));
        wrong++;
      end
    if (wrong > 5) fail($sformatf("%s: %0d counters wrong in all", what, wrong));
  endtask

  task automatic set_traffic(traffic_t kind);
    @(posedge clk);
    traffic = kind;
  endtask

  `include "host_counter_tests.svh"

  // DISPATCH
  initial begin
    longint limit = 20_000_000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("phase=%f", spi.phase));
    if ($test$plusargs("random_phase")) spi.random_phase = 1;
    fork
      begin
        while (cycle < limit) @(negedge clk);
        fail($sformatf("timed out after %0d cycles", limit));
        $display("summary %s: %0d checks, %0d failures", test_name, checks, failures);
        $finish;
      end
    join_none
    repeat (20) @(posedge clk);
    rst = 0;
    repeat (600) @(posedge clk);
    run_test(test_name);
    set_traffic(IDLE);
    repeat (200) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      $display("channel %0d: %0d increments taken, longest wait %0d cycles", c, taken[c], longest_wait[c]);
    $display("summary %s: %0d checks, %0d failures, %0d snapshots, %0d register reads", test_name, checks, failures,
             snapshots, reads_issued);
    if (failures == 0) $display("PASS tb_host_counters");
    $finish;
  end

endmodule
