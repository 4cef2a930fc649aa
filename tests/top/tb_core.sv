// Two circuit paths built from the units, back to back through the modem and radio model.
module tb_core;
  import tb_pkg::*;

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

  // LINES
  for (genvar c = 0; c < 16; c++) begin : line
    tb_line #(.CIRCUIT(c), .MODE(LINE_MODE[c]), .OFFSET_PPM(source_ppm(c, 0)),
              .DRIFT_PPM_PER_S(source_drift(c, 0)), .SEED(23'h1 + 23'(c) * 23'h2F1))
      a_to_b (.rclk(a_rclk[c]), .rdata(a_rdata[c]), .tclk(b_tclk[c]), .tdata(b_tdata[c]));
    tb_line #(.CIRCUIT(c), .MODE(LINE_MODE[c]), .OFFSET_PPM(source_ppm(c, 1)),
              .DRIFT_PPM_PER_S(source_drift(c, 1)), .SEED(23'h7F + 23'(c) * 23'h1D3))
      b_to_a (.rclk(b_rclk[c]), .rdata(b_rdata[c]), .tclk(a_tclk[c]), .tdata(a_tdata[c]));

    always @(line_event)
      case (line_command)
        "arm": begin
          a_to_b.arm();
          b_to_a.arm();
        end
        "disarm": begin
          a_to_b.disarm();
          b_to_a.disarm();
        end
        "await_service": begin
          a_to_b.await_service(service_ns);
          b_to_a.await_service(service_ns);
        end
        "allow_errors": begin
          a_to_b.allow_errors(service_ns);
          b_to_a.allow_errors(service_ns);
        end
        "collect": begin
          sink_summary[0][c] = {"A-to-B ", a_to_b.summary()};
          sink_summary[1][c] = {"B-to-A ", b_to_a.summary()};
          sink_violations[0][c] = a_to_b.violations;
          sink_violations[1][c] = b_to_a.violations;
          sink_first_violation[0][c] = a_to_b.first_violation;
          sink_first_violation[1][c] = b_to_a.first_violation;
        end
        default: ;
      endcase
  end

  // IMAGE COMMANDS
  // "image A reset core" resets one clock domain of one image through its soft reset.
  task automatic image_command(string name, string action, string domain);
    int bit_index;
    case (domain)
      "core": bit_index = 0;
      "mdm_tx": bit_index = 5;
      "mdm_rx": bit_index = 6;
      default: begin
        $display("script: unknown domain %s", domain);
        script_errors++;
        return;
      end
    endcase
    if (action != "reset") begin
      $display("script: unknown image action %s", action);
      script_errors++;
      return;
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

  // RUN
  real started_wall;
  // The core clocks are measured from 1 ms on, after the PLLs have locked.
  longint a_edges_at_1ms, b_edges_at_1ms;
  initial begin
    #(1.0e6);
    a_edges_at_1ms = image_a.core_edges;
    b_edges_at_1ms = image_b.core_edges;
  end

  initial begin
    int failures;
    real span_s;
    run_scenario();
    span_s = ($realtime - 1.0e6) * 1.0e-9;
    line_command = "collect";
    ->line_event;
    #(1.0);
    failures = report(modem.link_errors());
    $display("%s", image_a.summary());
    $display("%s", image_b.summary());
    if (span_s > 0.0)
      $display("core clocks from 1 ms on: A %0.1f ppm, B %0.1f ppm",
               ((image_a.core_edges - a_edges_at_1ms) / span_s / 75.0e6 - 1.0) * 1.0e6,
               ((image_b.core_edges - b_edges_at_1ms) / span_s / 75.0e6 - 1.0) * 1.0e6);
    $display("simulated %0.3f ms", $realtime / 1.0e6);
    $display("%s tb_core", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
