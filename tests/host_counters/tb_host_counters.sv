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
    .count_valid, .count_ready, .count_index, .count_amount
  );

  spi_master #(.NAME("host")) spi (.clk, .sck, .cs_n, .mosi, .miso, .miso_enable);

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
        if (count_valid[c] && count_ready[c]) begin
          live[count_index[c]] += 32'(count_amount[c]);
          taken[c]++;
          waited[c] = 0;
        end else if (count_valid[c]) begin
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
