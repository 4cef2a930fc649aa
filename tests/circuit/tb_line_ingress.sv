// Line ingress at the extreme source offsets: counts, RUN, the payload bits against the source, and LOS.
module tb_line_ingress;
  import tb_pkg::*;

  // Ports 5 and 6 run far outside the specification's offsets, so that every window count is seen often.
  localparam int PORTS = 7;
  localparam bit MODES [PORTS] = '{0, 0, 1, 1, 0, 0, 1};
  localparam real OFFSETS [PORTS] = '{50.0, -50.0, 32.0, -32.0, 0.0, 1500.0, -1500.0};
  localparam int LOS_PORT = 4;        // loses its clock for two windows late in the run
  localparam int WINDOWS = 240;

  logic clk, rst = 1;
  logic frame_tick = 0;
  int failures = 0;
  int windows = 0;

  tb_clock #(.FREQUENCY_HZ(75.0e6)) core_clock (.clk(clk));

  // The local frame timer of the mapper, one tick every 9,375 cycles.
  int timer = 0;
  always @(posedge clk) begin
    frame_tick <= !rst && timer == FRAME_CYCLES - 1;
    timer <= rst || timer == FRAME_CYCLES - 1 ? 0 : timer + 1;
    if (frame_tick) windows++;
  end

  event report;

  function automatic void check(bit condition, string what);
    if (!condition) begin
      if (failures < 20) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
      failures++;
    end
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : port
    localparam int NOMINAL = MODES[p] ? NOM_DS1 : NOM_E1;
    logic rclk, rdata, tclk_unused;
    logic line_valid, line_bit, byte_valid, byte_half, los;
    logic [7:0] byte_data, closed_control, closed_tail;
    logic [5:0] byte_offset;
    logic [8:0] closed_count;

    tb_line #(.CIRCUIT(p), .MODE(MODES[p]), .OFFSET_PPM(OFFSETS[p]), .DRIFT_PPM_PER_S(p == 0 ? 500.0 : 0.0),
              .SEED(23'h3 + 23'(p) * 23'h515))
      source (.rclk(rclk), .rdata(rdata), .tclk(1'b0), .tdata(1'b0));

    line_ingress dut (
      .clk, .rst, .rclk_pin(rclk), .rdata_pin(rdata), .mode(MODES[p]), .frame_tick,
      .line_valid, .line_bit, .byte_valid, .byte_ready(1'b1), .byte_data, .byte_offset, .byte_half,
      .closed_control, .closed_tail, .closed_count, .los
    );

    // BYTES OF THE OPEN WINDOWS
    logic [7:0] stored [2][36];
    bit open_half = 0;
    bit closing_half = 0;             // half of the window closed at the last tick
    always @(posedge clk) begin
      if (frame_tick) closing_half = open_half;
      if (byte_valid) begin
        stored[byte_half][byte_offset] = byte_data;
        open_half = byte_half;
      end
    end

    // CLOSED WINDOWS
    // The closed values hold for a whole frame, so they are read in the middle of it.
    int run = -1;
    int counts [3] = '{0, 0, 0};
    int los_windows = 0;
    int good_windows = 0;
    longint index = -1;               // source index of the next expected payload bit
    int bit_errors = 0;

    always @(posedge clk) begin
      if (!rst && timer == FRAME_CYCLES / 2 && windows > 1) begin
        int count;
        int code;
        logic [63:0] first;
        bit bits [$];
        count = closed_count;
        code = closed_control[7:6];
        bits.delete();
        if (code == 3) begin
          los_windows++;
          check(count == 0, $sformatf("port %0d: LOS container with count %0d", p, count));
          if (run >= 0) check(closed_control[5:0] == 6'(run + NOMINAL), $sformatf("port %0d: RUN over LOS", p));
          index = -1;
        end else begin
          good_windows++;
          check(count >= NOMINAL - 1 && count <= NOMINAL + 1, $sformatf("port %0d: count %0d", p, count));
          check(code == count - NOMINAL + 1, $sformatf("port %0d: CNT %0d for count %0d", p, code, count));
          if (code < 3 && count >= NOMINAL - 1 && count <= NOMINAL + 1) counts[code]++;
          if (run >= 0) check(closed_control[5:0] == 6'(run + count), $sformatf("port %0d: RUN %0d after %0d, count %0d", p, closed_control[5:0], run, count));
          // payload bits, whole bytes then the tail
          for (int b = 0; b < count / 8; b++)
            for (int k = 7; k >= 0; k--) bits.push_back(stored[closing_half][3 + b][k]);
          for (int k = 7; k > 7 - count % 8; k--) bits.push_back(closed_tail[k]);
          for (int k = 7 - count % 8; k >= 0; k--)
            check(closed_tail[k], $sformatf("port %0d: tail padding not ones", p));
          if (index < 0) begin
            for (int k = 0; k < 64; k++) first = {first[62:0], bits[k]};
            for (longint i = source.sent - 1; i > source.sent - 4000 && i >= 63; i--)
              if (source.history_window[i % (1 << 17)] == first) begin
                index = i - 63;
                break;
              end
            check(index >= 0, $sformatf("port %0d: container bits not found in the source", p));
          end
          if (index >= 0) begin
            foreach (bits[k]) if (bits[k] != source.source_bit(index + k)) bit_errors++;
            index += count;
          end
        end
        run = closed_control[5:0];
      end
    end

    always @(report) begin
      check(good_windows > 100 || p == LOS_PORT, $sformatf("port %0d: only %0d good windows", p, good_windows));
      check(los_windows >= 63, $sformatf("port %0d: LOS not held for 64 windows after reset", p));
      check(bit_errors == 0, $sformatf("port %0d: %0d payload bits differ from the source", p, bit_errors));
      $display("port %0d %s at %0.0f ppm: %0d/%0d/%0d windows of NOM-1/NOM/NOM+1, %0d LOS windows, %0d bit errors",
               p, MODES[p] ? "DS1" : "E1", OFFSETS[p], counts[0], counts[1], counts[2], los_windows, bit_errors);
    end
  end

  initial begin
    #(300.0);
    @(negedge clk) rst = 0;
    wait (windows == WINDOWS - 12);
    port[LOS_PORT].source.los = 1;
    wait (windows == WINDOWS - 10);
    port[LOS_PORT].source.los = 0;
    wait (windows == WINDOWS);

    // Over 170 windows the specification's offsets gain or lose more than one bit, so each port
    // must show at least one window of its own sign and none of the other.
    check(port[0].counts[2] >= 1 && port[0].counts[0] == 0, "port 0 at +50 ppm window counts");
    check(port[1].counts[0] >= 1 && port[1].counts[2] == 0, "port 1 at -50 ppm window counts");
    check(port[2].counts[2] >= 1 && port[2].counts[0] == 0, "port 2 at +32 ppm window counts");
    check(port[3].counts[0] >= 1 && port[3].counts[2] == 0, "port 3 at -32 ppm window counts");
    check(port[5].counts[2] >= 40 && port[5].counts[0] == 0, "port 5 at +1,500 ppm window counts");
    check(port[6].counts[0] >= 40 && port[6].counts[2] == 0, "port 6 at -1,500 ppm window counts");
    check(port[4].los_windows >= 63 + 10, "LOS of port 4 not declared while its clock stopped");
    ->report;
    #(1.0);
    $display("%s tb_line_ingress: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end
endmodule
