// Free-running clock with a frequency offset, a linear drift and a stop control.
module tb_clock #(
  parameter real FREQUENCY_HZ = 75.0e6,
  parameter real OFFSET_PPM = 0.0,
  parameter real DRIFT_PPM_PER_S = 0.0,
  parameter real START_NS = 0.0
) (
  output logic clk
);
  real offset_ppm = OFFSET_PPM;
  real drift_ppm_per_s = DRIFT_PPM_PER_S;
  bit stopped = 0;
  longint edges = 0;

  function automatic real half_period_ns();
    real ppm = offset_ppm + drift_ppm_per_s * $realtime * 1.0e-9;
    return 0.5e9 / (FREQUENCY_HZ * (1.0 + ppm * 1.0e-6));
  endfunction

  // Edges are placed on an absolute time line, so rounding to the time precision never
  // accumulates into a frequency error.
  initial begin
    real next_edge;
    clk = 0;
    next_edge = START_NS;
    forever begin
      next_edge += half_period_ns();
      #(next_edge - $realtime);
      if (!stopped) begin
        clk = ~clk;
        edges++;
      end
    end
  end
endmodule
