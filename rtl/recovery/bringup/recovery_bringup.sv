// Bring-up bench: one far end with offset sources, checked for lock, slips and data order.
module recovery_bringup;
  import recovery_pkg::*;

  localparam int FRAMES = 1200;
  localparam int LATENCY = 4000;          // ticks from the far frame start to its arrival
  localparam int STEP_FRAME = 600;        // latency step announced for this frame
  localparam int STEP_TICKS = 3000;
  localparam int LOSS_FRAME = 850;        // link lost for LOSS_FRAMES frames from here
  localparam int LOSS_FRAMES = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = !clk;

  logic [15:0] mode;
  logic [15:0] enable;
  logic frame_valid = 1'b0;
  logic [31:0] frame_number = '0;
  logic [31:0] frame_stamp = '0;
  logic switch_valid = 1'b0;
  logic [31:0] switch_frame = '0;
  logic link_down = 1'b0;
  logic land_valid = 1'b0;
  logic [31:0] land_frame = '0;
  logic wr_valid = 1'b0;
  logic [3:0] wr_circuit = '0;
  logic [7:0] wr_data = '0;
  logic [3:0] wr_count = '0;
  logic [15:0] tclk;
  logic [15:0] tdata;
  logic [31:0] tick;
  logic upd_valid;
  logic [3:0] upd_circuit;
  logic [31:0] upd_frame;
  logic [1:0] upd_kind;
  logic [31:0] upd_error;
  logic [31:0] upd_integral;
  logic [31:0] upd_freq;
  logic [19:0] upd_base;
  logic upd_gear;
  logic upd_ais;
  logic upd_slip;
  logic trk_valid;
  logic [31:0] trk_frame;
  logic [2:0] trk_code;
  logic [31:0] trk_residual;
  logic [55:0] trk_instant;
  logic [37:0] trk_period;
  logic [31:0] trk_offset;
  logic lof;
  logic locked;
  logic [15:0] early_count, stale_count, outlier_count, lof_count;
  logic [15:0] land_ignored_count, land_dropped_count, bad_write_count;
  logic [15:0][15:0] slips;

  recovery_channel dut (.*);

  // SOURCES
  real ppm [16];
  longint sent [16];                      // bits sent so far per circuit

  function automatic bit source_bit(int circuit, longint position);
    longint x = position * 2654435761 + circuit * 40503;
    return ^(x[31:0] & 32'hB4BCD35C);
  endfunction

  initial begin
    for (int c = 0; c < 16; c++) begin
      ppm[c] = (c % 2 == 0 ? 1.0 : -1.0) * (5.0 + 3.0 * c);
      sent[c] = 0;
    end
    mode = 16'hF000;                      // circuits 12 to 15 are DS1
    enable = 16'hFFFF;
  end

  // FAR END
  task automatic send_frame(int n, bit lost);
    int bits;
    longint total;
    if (lost) begin
      link_down <= 1'b1;
      for (int c = 0; c < 16; c++)
        sent[c] = longint'((n + 1) * (mode[c] ? 193.0 : 256.0) * (1.0 + ppm[c] * 1e-6));
      @(posedge clk);
      return;
    end
    link_down <= 1'b0;
    frame_valid <= 1'b1;
    frame_number <= n;
    frame_stamp <= tick - 2;
    switch_valid <= n >= STEP_FRAME - 30 && n < STEP_FRAME;
    switch_frame <= STEP_FRAME;
    @(posedge clk);
    frame_valid <= 1'b0;
    switch_valid <= 1'b0;
    for (int c = 0; c < 16; c++) begin
      total = longint'((n + 1) * (mode[c] ? 193.0 : 256.0) * (1.0 + ppm[c] * 1e-6));
      bits = int'(total - sent[c]);
      while (bits > 0) begin
        wr_valid <= 1'b1;
        wr_circuit <= 4'(c);
        wr_count <= bits >= 8 ? 4'd8 : 4'(bits);
        for (int i = 0; i < 8; i++)
          wr_data[7 - i] <= source_bit(c, sent[c] + i);
        sent[c] += bits >= 8 ? 8 : bits;
        bits -= 8;
        @(posedge clk);
      end
    end
    wr_valid <= 1'b0;
    land_valid <= 1'b1;
    land_frame <= n;
    @(posedge clk);
    land_valid <= 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int n = 0; n < FRAMES; n++) begin
      while (tick < 32'(n * 9375 + LATENCY + (n >= STEP_FRAME ? STEP_TICKS : 0)))
        @(posedge clk);
      send_frame(n, n >= LOSS_FRAME && n < LOSS_FRAME + LOSS_FRAMES);
      if (n == 20) begin
        wr_valid <= 1'b1;                 // malformed write, dropped and counted
        wr_count <= 4'd9;
        @(posedge clk);
        wr_valid <= 1'b0;
      end
    end
    repeat (20000) @(posedge clk);
    report();
    $finish;
  end

  // LINE MONITOR
  bit line_bits [16][$];
  logic [15:0] last_tclk = '0;
  logic [15:0] sending = '0;              // AIS removed

  always @(posedge clk) begin
    if (upd_valid)
      sending[upd_circuit] <= !upd_ais;
    for (int c = 0; c < 16; c++)
      if (tclk[c] && !last_tclk[c] && sending[c])
        line_bits[c].push_back(tdata[c]);
    last_tclk <= tclk;
  end

  int filters [16];
  int recenters [16];
  int holds [16];
  int tracked;
  int windows;
  int closed;
  always @(posedge clk) begin
    if (upd_valid) begin
      case (upd_kind)
        KIND_FILTER: filters[upd_circuit]++;
        KIND_RECENTER: recenters[upd_circuit]++;
        default: holds[upd_circuit]++;
      endcase
      if (upd_circuit == 4'd0 && upd_frame % 100 == 0)
        $display("frame %0d c0 kind %0d error %0d freq %0d integral %0d gear %0d ais %0d",
                 upd_frame, upd_kind, $signed(upd_error), upd_freq, $signed(upd_integral), upd_gear, upd_ais);
    end
    if (trk_valid) begin
      if (trk_code == CODE_TRACKED) tracked++;
      if (trk_code == CODE_WINDOW) windows++;
      if (trk_code == CODE_CLOSED) begin
        closed++;
        $display("window closed at frame %0d, offset %0d", trk_frame, trk_offset);
      end
      if (trk_code == CODE_OUTLIER) $display("outlier frame %0d residual %0d", trk_frame, $signed(trk_residual));
    end
    if (lof) $display("loss of frame at tick %0d", tick);
  end

`ifdef DEBUG
  always @(posedge clk) begin
    if (upd_valid && tick < 60000)
      $display("t=%0d upd c%0d kind %0d frame %0d", tick, upd_circuit, upd_kind, upd_frame);
    if (trk_valid && tick < 60000)
      $display("t=%0d trk frame %0d code %0d instant %0d index %0d", tick, trk_frame, trk_code,
               trk_instant[55:24], dut.tracker.index);
    if (dut.tracker.due && tick < 60000)
      $display("t=%0d due index %0d", tick, dut.tracker.index);
  end
`endif

  // REPORT
  task automatic report();
    int failures = 0;
    $display("tracked %0d window %0d closed %0d early %0d stale %0d outliers %0d lof %0d ignored %0d dropped %0d",
             tracked, windows, closed, early_count, stale_count, outlier_count, lof_count,
             land_ignored_count, land_dropped_count);
    for (int c = 0; c < 16; c++) begin
      // The reader starts V bits behind a writer that has written less than
      // V bits, so only the last 20,000 line bits are matched.
      int match = -99999;
      int length = line_bits[c].size();
      for (int shift = -30000; shift < 30000 && match == -99999; shift++) begin
        bit same = 1'b1;
        for (int i = length - 20000; i < length && same; i++)
          same = line_bits[c][i] == source_bit(c, longint'(i + shift));
        if (same) match = shift;
      end
      $display("circuit %0d: filters %0d recenters %0d holds %0d slips %0d line bits %0d aligned at %0d",
               c, filters[c], recenters[c], holds[c], slips[c], length, match);
      if (match == -99999 || recenters[c] != 2 || holds[c] != 2) failures++;
    end
    $display("bad writes %0d", bad_write_count);
    if (failures != 0 || lof_count != 1 || closed != 1 || bad_write_count != 1)
      $display("BRINGUP FAILED (%0d circuits)", failures);
    else
      $display("BRINGUP PASSED");
  endtask

endmodule
