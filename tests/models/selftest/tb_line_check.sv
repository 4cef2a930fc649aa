// Feeds each line sink a delayed copy of its own source, clean and then with one planted fault.
module tb_line_check;
  import tb_pkg::*;

  // clean, one slipped bit, one flipped bit, AIS, tolerated fill, service that never returns
  localparam int CASES = 6;
  int failures = 0;

  logic rclk [CASES];
  logic rdata [CASES];
  logic tclk [CASES];
  logic tdata [CASES];

  for (genvar c = 0; c < CASES; c++) begin : line
    tb_line #(.CIRCUIT(c), .MODE(c == 1), .OFFSET_PPM(c == 1 ? -32.0 : 50.0), .DRIFT_PPM_PER_S(200.0),
              .SEED(23'h1 + 23'(c) * 23'h1357))
      port (.rclk(rclk[c]), .rdata(rdata[c]), .tclk(tclk[c]), .tdata(tdata[c]));

    // Replays the source ten bits late at its nominal rate, with the fault of this case at 4 ms.
    initial begin
      real half_ns = c == 1 ? 0.5e9 / 1.544e6 : 0.5e9 / 2.048e6;
      longint index;
      int ais_left = 0;
      tclk[c] = 0;
      tdata[c] = 1;
      #(1.0e6);
      index = port.sent - 10;
      forever begin
        #(half_ns);
        tclk[c] = 0;
        if ($realtime > 4.0e6 && $realtime < 4.0e6 + 2.0 * half_ns) begin
          if (c == 1) index++;
          if (c == 3) ais_left = 3000;
          if (c == 4) begin
            ais_left = 300;
            index += 300;
          end
          if (c == 5) ais_left = 1 << 30;
        end
        if (ais_left > 0) begin
          tdata[c] = 1;
          ais_left--;
        end else begin
          tdata[c] = port.source_bit(index) ^ (c == 2 && $realtime > 4.0e6 && $realtime < 4.0e6 + 2.0 * half_ns);
          index++;
        end
        #(half_ns);
        tclk[c] = 1;
      end
    end
  end

  function automatic void expect_count(string what, int count, int wanted);
    if (count != wanted) begin
      $display("FAIL %s: %0d, expected %0d", what, count, wanted);
      failures++;
    end else if (wanted != 0) $display("seen: %s (%0d)", what, count);
  endfunction

  initial begin
    #(3.0e6);
    line[0].port.arm();
    line[1].port.arm();
    line[2].port.arm();
    line[3].port.arm();
    line[4].port.arm();
    line[4].port.allow_errors(1.5e6);
    #(1.1e6);
    line[5].port.await_service(1.0e6);
    #(1.9e6);
    line[5].port.finish();
    $display("%s", line[0].port.summary());
    $display("%s", line[1].port.summary());
    $display("%s", line[2].port.summary());
    $display("%s", line[3].port.summary());
    $display("%s", line[4].port.summary());
    $display("%s", line[5].port.summary());
    expect_count("violations on the clean copy", line[0].port.violations, 0);
    expect_count("slips on the copy with one slipped bit", line[1].port.slips, 1);
    expect_count("bit errors on the copy with one flipped bit", 32'(line[2].port.bit_errors), 1);
    expect_count("AIS on the copy with an AIS burst", line[3].port.ais_events, 1);
    expect_count("violations on the copy with 300 fill bits while errors are allowed", line[4].port.violations, 0);
    if (line[5].port.violations == 0) begin
      $display("FAIL a service that never returned was not flagged");
      failures++;
    end else $display("seen: %s", line[5].port.first_violation);
    if (line[4].port.tolerated == 0) begin
      $display("FAIL fill bits not seen as tolerated errors");
      failures++;
    end
    if (line[1].port.violations == 0 || line[2].port.violations == 0 || line[3].port.violations == 0) begin
      $display("FAIL a planted fault left no violation");
      failures++;
    end
    $display("%s tb_line_check: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
