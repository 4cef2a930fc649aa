// Bring-up check of the crossing FIFO under random stalls and resets of either side.
module fifo_bench;

  localparam int DEPTH_LOG2 = 4;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, wr_ready, rd_valid, rd_ready = 0;
  logic [31:0] wr_data = 0, rd_data;
  logic [DEPTH_LOG2:0] wr_level, rd_level;

  always #5.0 wr_clk = ~wr_clk;
  always #6.1 rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .BLOCK_RAM(1'b0)) fifo (.*);

  int failures = 0;
  int reads = 0, writes = 0, resets = 0, gaps = 0;
  int reset_seen = 0;
  logic [31:0] last_read = 0;
  logic have_last = 0;

  // WRITER
  always @(posedge wr_clk) begin
    if (wr_rst && wr_ready) begin
      $display("FAIL writer ready in reset");
      failures++;
    end
    if (wr_valid && wr_ready) begin
      wr_data <= wr_data + 1;
      writes++;
    end
    wr_valid <= ($urandom % 4) != 0;
  end

  // READER
  always @(posedge rd_clk) begin
    if (rd_rst && rd_valid) begin
      $display("FAIL reader valid in reset");
      failures++;
    end
    if (rd_valid && rd_ready) begin
      if ($isunknown(rd_data)) begin
        $display("FAIL unknown data");
        failures++;
      end else if (have_last && rd_data <= last_read) begin
        $display("FAIL %0d read after %0d", rd_data, last_read);
        failures++;
      end else if (have_last && rd_data != last_read + 1 && reset_seen == 0) begin
        $display("FAIL gap from %0d to %0d without a reset", last_read, rd_data);
        failures++;
      end
      if (have_last && rd_data != last_read + 1) gaps++;
      last_read <= rd_data;
      have_last <= 1;
      reset_seen = 0;
      reads++;
    end
    rd_ready <= ($urandom % 3) != 0;
  end

  // RESETS
  task automatic pulse_write_reset(int cycles);
    @(posedge wr_clk) wr_rst <= 1;
    repeat (cycles) @(posedge wr_clk);
    wr_rst <= 0;
  endtask

  task automatic pulse_read_reset(int cycles);
    @(posedge rd_clk) rd_rst <= 1;
    repeat (cycles) @(posedge rd_clk);
    rd_rst <= 0;
  endtask

  // A flush shows on the read side as its hold, a few cycles after the reset that caused it.
  always @(posedge rd_clk) if (fifo.rd_hold) reset_seen = 1;

  initial begin
    repeat (4) @(posedge rd_clk);
    wr_rst <= 0;
    rd_rst <= 0;
    for (int n = 0; n < 400; n++) begin
      repeat ($urandom % 300) @(posedge wr_clk);
      case ($urandom % 3)
        0: pulse_write_reset(1 + $urandom % 4);
        1: pulse_read_reset(1 + $urandom % 4);
        default: fork
          pulse_write_reset(1 + $urandom % 4);
          begin
            repeat ($urandom % 6) @(posedge rd_clk);
            pulse_read_reset(1 + $urandom % 4);
          end
        join
      endcase
      resets++;
    end
    repeat (200) @(posedge rd_clk);
    if (reads < 10000) begin
      $display("FAIL only %0d reads", reads);
      failures++;
    end
    if (failures == 0) $display("PASS fifo: %0d writes, %0d reads, %0d resets, %0d gaps", writes, reads, resets, gaps);
    else $display("FAIL fifo: %0d failures", failures);
    $finish;
  end
endmodule
