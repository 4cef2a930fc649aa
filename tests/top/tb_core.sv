// Two circuit paths built from the units, back to back through the modem and radio model.
module tb_core;
  import tb_pkg::*;

  localparam string BENCH = "tb_core";

  logic [15:0] a_rclk, a_rdata, a_tclk, a_tdata, b_rclk, b_rdata, b_tclk, b_tdata;
  logic [3:0] a_tx_lane, a_rx_lane, b_tx_lane, b_rx_lane;
  logic a_tx_fclk, a_rx_fclk, b_tx_fclk, b_rx_fclk;

  `include "scenario.svh"

  // The two references are 100 ppm apart.
  tb_core_image #(.NAME("A"), .REFERENCE_PPM(50.0)) image_a (
    .mode(LINE_MODE), .line_rclk(a_rclk), .line_rdata(a_rdata), .line_tclk(a_tclk), .line_tdata(a_tdata),
    .mdm_tx_clk(a_tx_fclk), .mdm_tx_lane(a_tx_lane), .mdm_rx_clk(a_rx_fclk), .mdm_rx_lane(a_rx_lane));
  tb_core_image #(.NAME("B"), .REFERENCE_PPM(-50.0)) image_b (
    .mode(LINE_MODE), .line_rclk(b_rclk), .line_rdata(b_rdata), .line_tclk(b_tclk), .line_tdata(b_tdata),
    .mdm_tx_clk(b_tx_fclk), .mdm_tx_lane(b_tx_lane), .mdm_rx_clk(b_rx_fclk), .mdm_rx_lane(b_rx_lane));

  tb_modem modem (.*);

  // SLIPS
  // A core reset of one image re-centers its buffers under about 2.8 ms of AIS, while a DS1 sink
  // declares AIS only after two windows of 3,088 bits (4 ms). The sink is then still
  // resynchronizing when service returns, and takes the re-centered stream, about a bit from its
  // old position, as a slip. Every sink's slips are counted, armed or not: each DS1 circuit toward
  // a reset image must show exactly one per reset within 5 ms of it, and no other circuit any.
  int  core_resets [2] = '{0, 0};
  real last_core_reset [2] = '{-1.0e18, -1.0e18};
  int  slip_counts [2][16];
  int  stray_slips = 0;
  string first_stray_slip = "";

  // Direction 0 (A-to-B) ends at image B's outputs, direction 1 at image A's.
  function automatic void note_slip(int direction, int circuit, int count);
    int image = 1 - direction;
    if (count <= slip_counts[direction][circuit]) return;
    slip_counts[direction][circuit] = count;
    if (!LINE_MODE[circuit] || $realtime - last_core_reset[image] > 5.0e6) begin
      if (stray_slips == 0)
        first_stray_slip = $sformatf("%s circuit %0d at %0.3f us", direction ? "B-to-A" : "A-to-B", circuit,
                                     $realtime / 1000.0);
      stray_slips++;
    end
  endfunction

  for (genvar c = 0; c < 16; c++) begin : slip_watch
    always @(line[c].a_to_b.slips) note_slip(0, c, line[c].a_to_b.slips);
    always @(line[c].b_to_a.slips) note_slip(1, c, line[c].b_to_a.slips);
  end

  function automatic int slip_verdict();
    int failures = 0;
    int expected, seen = 0;
    for (int direction = 0; direction < 2; direction++)
      for (int c = 0; c < 16; c++) begin
        expected = LINE_MODE[c] ? core_resets[1 - direction] : 0;
        seen += slip_counts[direction][c];
        if (slip_counts[direction][c] != expected) begin
          $display("FAIL %s circuit %0d: %0d slips, expected %0d", direction ? "B-to-A" : "A-to-B", c,
                   slip_counts[direction][c], expected);
          failures++;
        end
      end
    if (stray_slips != 0) begin
      $display("FAIL %0d slips away from a core reset, first %s", stray_slips, first_stray_slip);
      failures++;
    end
    $display("slips: %0d in all, after %0d core resets of image A and %0d of image B", seen, core_resets[0],
             core_resets[1]);
    return failures;
  endfunction

  // IMAGE COMMANDS
  // "image A reset core" resets one clock domain of one image through its soft reset.
  task automatic image_command(string name, string action, string domain);
    int bit_index = reset_bit(action, domain);
    if (bit_index < 0) return;
    if (bit_index == 0) begin
      core_resets[name == "A" ? 0 : 1]++;
      last_core_reset[name == "A" ? 0 : 1] = $realtime;
    end
    // The soft reset request is a core_clk level held for a few cycles.
    if (name == "A") begin
      @(negedge image_a.core_clk) image_a.soft_reset[bit_index] = 1;
      repeat (4) @(negedge image_a.core_clk);
      image_a.soft_reset[bit_index] = 0;
    end else begin
      @(negedge image_b.core_clk) image_b.soft_reset[bit_index] = 1;
      repeat (4) @(negedge image_b.core_clk);
      image_b.soft_reset[bit_index] = 0;
    end
  endtask

  task automatic host_command(string name, string action, string address, string value);
    $display("script: tb_core has no host for host %s %s %s %s", name, action, address, value);
    script_errors++;
  endtask

  task automatic watch_restart(int e);
    if (e == 0) image_a.watch.watch_restart();
    else image_b.watch.watch_restart();
  endtask

  task automatic plant_frame(int e);
    if (e == 0) image_a.plant_frame();
    else image_b.plant_frame();
  endtask

  function automatic int image_verdicts();
    return image_a.watch.verdict() + image_b.watch.verdict() + slip_verdict();
  endfunction

  function automatic void image_summaries();
    $display("%s", image_a.summary());
    $display("%s", image_b.summary());
  endfunction

  function automatic longint core_edges(int e);
    return e == 0 ? image_a.core_edges : image_b.core_edges;
  endfunction
endmodule
