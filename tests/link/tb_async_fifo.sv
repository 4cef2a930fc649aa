// Random traffic through async_fifo with resets of either side alone, both, and back to back.
module fifo_bench #(
  parameter string NAME = "fifo",
  parameter int DEPTH_LOG2 = 4,
  parameter bit BLOCK_RAM = 0,
  parameter real WRITE_HZ = 75.0e6,
  parameter real READ_HZ = 62.5e6
) ();
  localparam int WIDTH = 32;
  localparam int GRACE = 5;           // own cycles for the other side's reset to be seen
  localparam real SETTLE_NS = 24.0 * 1.0e9 / (WRITE_HZ < READ_HZ ? WRITE_HZ : READ_HZ);
  localparam real IDLE_NS = 5.0 * 1.0e9 / (WRITE_HZ < READ_HZ ? WRITE_HZ : READ_HZ);

  logic wr_clk, rd_clk;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, rd_ready = 0;
  logic wr_ready, rd_valid;
  logic [WIDTH-1:0] wr_data = '0, rd_data;
  logic [DEPTH_LOG2:0] wr_level, wr_untaken, rd_level;

  tb_clock #(.FREQUENCY_HZ(WRITE_HZ), .OFFSET_PPM(37.0)) write_clock (.clk(wr_clk));
  tb_clock #(.FREQUENCY_HZ(READ_HZ), .OFFSET_PPM(-61.0), .START_NS(1.7)) read_clock (.clk(rd_clk));

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .BLOCK_RAM(BLOCK_RAM)) dut (.*);

  // TRAFFIC
  int write_percent = 50;
  int read_percent = 50;
  int wr_since_release = 0, rd_since_release = 0;
  int rd_reset_at_wr = 0, wr_reset_at_rd = 0;
  int resets_active = 0;
  real last_release_ns = 0.0;         // the handshake is taken as over SETTLE_NS after this
  logic [7:0] epoch = 0;              // resets asserted so far
  logic [7:0] done_epoch = 0;         // resets whose handshake is over
  logic [23:0] sequence_number = 0;
  logic [WIDTH-1:0] written [$];
  bit unsettled [$];                  // written while a reset was still being handled
  longint transfers = 0;
  int errors = 0;
  string first_error = "";

  // UNTAKEN COUNT
  // Each count restarts while its own side holds its pointers at zero in the reset handshake.
  int written_count = 0;
  int taken_count = 0;
  real last_write_ns = 0.0, last_take_ns = 0.0;
  int idle_checks = 0;
  int waiting_checks = 0;             // idle checks with a word in rd_data that wr_level no longer counts

  function automatic void error(string what);
    if (errors == 0) first_error = $sformatf("%s at %0.3f us: %s", NAME, $realtime / 1000.0, what);
    errors++;
  endfunction

  always @(posedge wr_clk) begin
    logic [23:0] next_number;
    int untaken;
    next_number = sequence_number;
    if (wr_valid && wr_ready) begin
      written.push_back(wr_data);
      unsettled.push_back(done_epoch != epoch);
      next_number++;
    end
    sequence_number <= next_number;
    wr_data <= {epoch, next_number};
    if (wr_rst && wr_ready) error($sformatf("wr_ready during wr_rst, hold %b", dut.wr_hold));
    if (rd_reset_at_wr > GRACE && wr_ready) error("wr_ready while the read side is in reset");
    // The level is only meaningful outside a reset handshake, where it must never pass the depth.
    if (wr_level > (1 << DEPTH_LOG2) && done_epoch == epoch)
      error($sformatf("wr_level %0d above the depth, write pointer %0d, read pointer seen %0d, hold %b, resets %b%b",
                      wr_level, dut.wr_pointer, dut.rd_pointer_at_wr, dut.wr_hold, wr_rst, rd_rst));

    // The writer may see a take late, never early, and sees the true count once both sides are idle.
    untaken = written_count - taken_count;
    if (done_epoch == epoch) begin
      if (int'(wr_untaken) < untaken)
        error($sformatf("wr_untaken %0d below the %0d words not yet taken, wr_level %0d", wr_untaken, untaken, wr_level));
      // The bound is the depth plus one, because a word fetched into rd_data frees its storage
      // slot before the reader takes it.
      if (wr_untaken > (1 << DEPTH_LOG2) + 1)
        error($sformatf("wr_untaken %0d above the depth and rd_data, %0d words not yet taken", wr_untaken, untaken));
      if ($realtime - last_write_ns > IDLE_NS && $realtime - last_take_ns > IDLE_NS) begin
        idle_checks++;
        if (int'(wr_level) < untaken) waiting_checks++;
        if (int'(wr_untaken) != untaken)
          error($sformatf("wr_untaken %0d after idle with %0d words not yet taken", wr_untaken, untaken));
      end
    end
    if (dut.wr_hold) written_count <= 0;
    else if (wr_valid && wr_ready) begin
      written_count <= written_count + 1;
      last_write_ns <= $realtime;
    end
    wr_since_release <= wr_rst ? 0 : wr_since_release + 1;
    rd_reset_at_wr <= rd_rst ? rd_reset_at_wr + 1 : 0;
    if (resets_active == 0 && $realtime - last_release_ns > SETTLE_NS) done_epoch <= epoch;
    // An access is offered in the first cycle after a release, as the specification asks of every crossing.
    wr_valid <= wr_since_release < 8 || $urandom_range(99) < write_percent;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      logic [WIDTH-1:0] item;
      item = rd_data;
      transfers++;
      last_take_ns <= $realtime;
      if (item[31:24] < done_epoch) error($sformatf("item %h from before a completed reset", item));
      while (written.size() != 0 && written[0] != item) begin
        if (written[0][31:24] >= epoch && !unsettled[0])
          error($sformatf("item %h lost without a reset", written[0]));
        void'(written.pop_front());
        void'(unsettled.pop_front());
      end
      if (written.size() == 0) error($sformatf("item %h never written, or repeated", item));
      else begin
        void'(written.pop_front());
        void'(unsettled.pop_front());
      end
    end
    if (dut.rd_hold) taken_count <= 0;
    else if (rd_valid && rd_ready) taken_count <= taken_count + 1;
    if (rd_rst && rd_valid) error("rd_valid during rd_rst");
    if (wr_reset_at_rd > GRACE && rd_valid) error("rd_valid while the write side is in reset");
    rd_since_release <= rd_rst ? 0 : rd_since_release + 1;
    wr_reset_at_rd <= wr_rst ? wr_reset_at_rd + 1 : 0;
    rd_ready <= rd_since_release < 8 || $urandom_range(99) < read_percent;
  end

  // SCENARIO
  // Resets change on the falling edge, away from the edge that the checks sample on.
  task automatic reset_side(bit read_side, int cycles);
    if (read_side) @(negedge rd_clk);
    else @(negedge wr_clk);
    epoch = epoch + 1'b1;
    resets_active++;
    if (read_side) rd_rst = 1;
    else wr_rst = 1;
    repeat (cycles)
      if (read_side) @(negedge rd_clk);
      else @(negedge wr_clk);
    if (read_side) rd_rst = 0;
    else wr_rst = 0;
    resets_active--;
    last_release_ns = $realtime;
  endtask

  task automatic reset_write(int cycles);
    reset_side(0, cycles);
  endtask

  task automatic reset_read(int cycles);
    reset_side(1, cycles);
  endtask

  // Writes stop and the reader drains with long gaps, so the writer's count is compared at rest
  // while the last words, the one in rd_data included, wait for the reader.
  task automatic drain(int saved_write, int saved_read);
    write_percent = 0;
    read_percent = 0;
    #(1000.0);
    read_percent = 100;
    for (int waited = 0; waited < 200 && written_count - taken_count > 3; waited++) #(100.0);
    read_percent = 10;
    #(3000.0);
    write_percent = saved_write;
    read_percent = saved_read;
  endtask

  task automatic expect_flow(string after);
    longint start_count = transfers;
    #(3000.0);
    if (transfers == start_count) error($sformatf("no transfer within 3 us after %s", after));
  endtask

  bit done = 0;

  initial begin
    #(100.0);
    fork reset_write(5); reset_read(5); join
    expect_flow("power-up reset");
    for (int pass = 0; pass < 6; pass++) begin
      write_percent = pass % 2 ? 90 : 30;
      read_percent = pass % 2 ? 30 : 90;
      #(5000.0);
      drain(write_percent, read_percent);
      reset_write(1 + pass * 3);
      expect_flow("write reset");
      #(2000.0);
      reset_read(1 + pass * 5);
      expect_flow("read reset");
      fork reset_write(7); begin #(40.0 * pass); reset_read(3); end join
      expect_flow("overlapping resets");
      reset_read(200);
      expect_flow("long read reset");
      repeat (3) begin reset_write(1); #(10.0 * pass); end
      expect_flow("back-to-back write resets");
    end
    write_percent = 100;
    read_percent = 100;
    #(5000.0);
    if (transfers < 1000) error($sformatf("only %0d transfers", transfers));
    if (waiting_checks == 0) error($sformatf("no idle check with a word waiting in rd_data, %0d idle checks", idle_checks));
    $display("%s: %0d transfers, %0d resets, %0d idle checks (%0d with a word in rd_data), %0d errors %s",
             NAME, transfers, epoch, idle_checks, waiting_checks, errors, first_error);
    done = 1;
  end
endmodule

module tb_async_fifo;
  fifo_bench #(.NAME("distributed, 16 deep, writer faster"), .DEPTH_LOG2(4), .BLOCK_RAM(0)) shallow ();
  fifo_bench #(.NAME("block RAM, 512 deep, reader faster"), .DEPTH_LOG2(9), .BLOCK_RAM(1),
               .WRITE_HZ(62.5e6), .READ_HZ(75.0e6)) deep ();
  fifo_bench #(.NAME("distributed, 4 deep, reader much slower"), .DEPTH_LOG2(2), .BLOCK_RAM(0),
               .WRITE_HZ(125.0e6), .READ_HZ(25.0e6)) narrow ();

  initial begin
    wait (shallow.done && deep.done && narrow.done);
    if (shallow.errors + deep.errors + narrow.errors == 0) $display("PASS tb_async_fifo");
    else $display("FAIL tb_async_fifo");
    $finish;
  end
endmodule
