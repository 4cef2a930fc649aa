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

  // IMAGE COMMANDS
  // "image A reset core" resets one clock domain of one image through its soft reset.
  task automatic image_command(string name, string action, string domain);
    int bit_index = reset_bit(action, domain);
    if (bit_index < 0) return;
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
    return image_a.watch.verdict() + image_b.watch.verdict();
  endfunction

  function automatic void image_summaries();
    $display("%s", image_a.summary());
    $display("%s", image_b.summary());
  endfunction

  function automatic longint core_edges(int e);
    return e == 0 ? image_a.core_edges : image_b.core_edges;
  endfunction
endmodule
