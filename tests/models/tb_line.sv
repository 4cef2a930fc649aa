// E1/DS1 line source and the sink that checks the far end's output against it.
module tb_line #(
  parameter int CIRCUIT = 0,
  parameter bit MODE = 0,             // 0 E1, 1 DS1
  parameter real OFFSET_PPM = 0.0,
  parameter real DRIFT_PPM_PER_S = 0.0,
  parameter logic [22:0] SEED = 23'h1
) (
  output logic rclk,
  output logic rdata,
  input  logic tclk,
  input  logic tdata
);
  import tb_pkg::*;

  localparam int HISTORY = 1 << 17;   // 64 ms at E1
  localparam real LINE_HZ = MODE ? 1.544e6 : 2.048e6;
  localparam real SEARCH_NS = 12.0e6; // longest delay a hunt looks back
  // AIS as the framers declare it, two windows of fewer than three zeros, taken here as a run of
  // ones that long. Shorter runs, such as the fill of a lost frame, count as bit errors.
  localparam int AIS_RUN = MODE ? 2 * 3088 : 2 * 512;
  localparam int RESYNC_BITS = 8192;  // longest burst of errors before alignment counts as lost

  // SOURCE
  real offset_ppm = OFFSET_PPM;
  real drift_ppm_per_s = DRIFT_PPM_PER_S;
  bit los = 0;
  longint sent = 0;
  logic [63:0] history_window [HISTORY]; // the 64 source bits ending at each index
  real history_time [HISTORY];

  function automatic real source_half_ns();
    real ppm = offset_ppm + drift_ppm_per_s * $realtime * 1.0e-9;
    return 0.5e9 / (LINE_HZ * (1.0 + ppm * 1.0e-6));
  endfunction

  // Data changes on the falling edge and the line interface samples on the rising edge.
  initial begin
    logic [22:0] state;
    logic [63:0] window;
    real next_edge;
    state = SEED;
    window = '0;
    rclk = 0;
    rdata = 0;
    next_edge = 100.0 + 37.0 * CIRCUIT;
    forever begin
      next_edge += source_half_ns();
      #(next_edge - $realtime);
      if (los) continue;
      rclk = 0;
      state = prbs23_next(state);
      rdata = state[0];
      next_edge += source_half_ns();
      #(next_edge - $realtime);
      rclk = 1;
      window = {window[62:0], rdata};
      history_window[sent % HISTORY] = window;
      history_time[sent % HISTORY] = $realtime;
      sent++;
    end
  end

  function automatic logic source_bit(longint index);
    return history_window[index % HISTORY][0];
  endfunction

  // SINK
  typedef enum {HUNT, ALIGNED, RESYNC} sink_state_t;
  sink_state_t sink_state = HUNT;
  logic [63:0] received_window = '0;
  logic [63:0] error_history = '0;
  longint received = 0;
  longint expected = 0;               // source index of the next received bit
  int ones_run = 0;
  int since_ais = 0;
  int resync_bits = 0;
  bit in_ais = 0;

  bit armed = 0;                      // any fault now is a failure
  real errors_allowed_until = 0.0;    // bit errors, but no slip or AIS, are tolerated until then
  longint tolerated = 0;
  bit arm_on_service = 0;             // arm at the next alignment
  real service_deadline = 0.0;        // 0 when no return is awaited

  longint checked = 0;
  longint bit_errors = 0;
  int slips = 0;
  int ais_events = 0;
  int alignments = 0;
  int lost_alignments = 0;
  int violations = 0;
  string first_violation = "";
  real aligned_at = 0.0;
  real delay_ns = 0.0;
  real delay_min_ns = 1.0e18;
  real delay_max_ns = 0.0;
  longint tclk_edges = 0;

  function automatic void violation(string what);
    if (!armed) return;
    if (violations == 0)
      first_violation = $sformatf("circuit %0d at %0.3f us: %s", CIRCUIT, $realtime / 1000.0, what);
    violations++;
  endfunction

  function automatic void measure_delay(longint index);
    delay_ns = $realtime - history_time[index % HISTORY];
    if (armed) begin
      if (delay_ns < delay_min_ns) delay_min_ns = delay_ns;
      if (delay_ns > delay_max_ns) delay_max_ns = delay_ns;
    end
  endfunction

  function automatic void aligned(longint index);
    sink_state = ALIGNED;
    expected = index + 1;
    error_history = '0;
    alignments++;
    aligned_at = $realtime;
    measure_delay(index);
    if (arm_on_service) begin
      arm_on_service = 0;
      service_deadline = 0.0;
      armed = 1;
    end
  endfunction

  // Newest index first, so a repeated 64-bit pattern resolves to the shortest delay.
  function automatic bit hunt();
    for (longint index = sent - 1; index >= 63 && index > sent - HISTORY; index--) begin
      if ($realtime - history_time[index % HISTORY] > SEARCH_NS) break;
      if (history_window[index % HISTORY] == received_window) begin
        aligned(index);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit resync();
    longint centre = expected - 1;
    for (longint distance = 0; distance <= 256; distance++)
      for (int sign = 0; sign < 2; sign++) begin
        longint index = sign ? centre - distance : centre + distance;
        if (index < 63 || index >= sent || index <= sent - HISTORY) continue;
        if (history_window[index % HISTORY] == received_window) begin
          if (index != centre) begin
            slips++;
            violation($sformatf("slip of %0d bits", index - centre));
          end
          sink_state = ALIGNED;
          expected = index + 1;
          error_history = '0;
          return 1;
        end
      end
    return 0;
  endfunction

  always @(posedge tclk) begin
    logic value;
    value = tdata;
    tclk_edges++;
    received++;
    received_window = {received_window[62:0], value};
    ones_run = value ? ones_run + 1 : 0;
    since_ais++;

    if (ones_run == AIS_RUN && !in_ais) begin
      in_ais = 1;
      ais_events++;
      violation("AIS");
      if (sink_state != HUNT) lost_alignments++;
      sink_state = HUNT;
    end
    if (in_ais && !value) begin
      in_ais = 0;
      since_ais = 0;
    end

    case (sink_state)
      HUNT: begin
        if (armed) violation("not aligned");
        if (!in_ais && since_ais >= 64 && received % 128 == 0 && ones_run < 64) void'(hunt());
      end
      ALIGNED: begin
        logic error;
        if (expected >= sent) begin
          violation("output ahead of its source");
          sink_state = HUNT;
          lost_alignments++;
        end else begin
          error = source_bit(expected) != value;
          error_history = {error_history[62:0], error};
          checked++;
          if (error && $realtime < errors_allowed_until) tolerated++;
          else if (error) begin
            bit_errors++;
            violation($sformatf("bit error at source bit %0d", expected));
          end
          expected++;
          if (checked % 4096 == 0) measure_delay(expected - 1);
          if ($countones(error_history) >= 8) begin
            sink_state = RESYNC;
            resync_bits = 0;
          end
        end
      end
      RESYNC: begin
        expected++;
        resync_bits++;
        if (value != source_bit(expected - 1)) begin
          if ($realtime < errors_allowed_until) tolerated++;
          else begin
            bit_errors++;
            violation($sformatf("bit error at source bit %0d", expected - 1));
          end
        end
        if (resync_bits % 8 == 0 && resync()) ;
        else if (resync_bits > RESYNC_BITS) begin
          violation("alignment lost");
          lost_alignments++;
          sink_state = HUNT;
        end
      end
    endcase

    if (service_deadline > 0.0 && $realtime > service_deadline) begin
      armed = 1;
      violation("service did not return in time");
      service_deadline = 0.0;
      arm_on_service = 0;
    end
  end

  // SCRIPT HOOKS
  function automatic void arm();
    armed = 1;
    if (sink_state != ALIGNED) violation("not aligned when armed");
  endfunction

  function automatic void disarm();
    armed = 0;
    arm_on_service = 0;
    service_deadline = 0.0;
  endfunction

  function automatic void allow_errors(real for_ns);
    errors_allowed_until = $realtime + for_ns;
  endfunction

  // Stops checking now and arms again once the sink aligns afresh, which must happen by the
  // deadline. The old alignment is dropped, because service returns at a new buffer position.
  function automatic void await_service(real within_ns);
    armed = 0;
    arm_on_service = 1;
    service_deadline = $realtime + within_ns;
    sink_state = HUNT;
  endfunction

  // At the end of a run a sink still waiting for service has failed.
  function automatic void finish();
    if (arm_on_service) begin
      armed = 1;
      violation("service had not returned when the run ended");
    end
  endfunction

  function automatic real output_ppm(real over_ns, longint edges_before);
    return ((tclk_edges - edges_before) / (over_ns * 1.0e-9) / LINE_HZ - 1.0) * 1.0e6;
  endfunction

  function automatic string summary();
    return $sformatf("circuit %2d %s: %0d bits checked, %0d violations; in all %0d bit errors, %0d tolerated, %0d slips, %0d AIS, %0d alignments, delay %0.1f..%0.1f us",
                     CIRCUIT, MODE ? "DS1" : "E1 ", checked, violations, bit_errors, tolerated, slips, ais_events, alignments,
                     delay_min_ns > 1.0e17 ? 0.0 : delay_min_ns / 1000.0, delay_max_ns / 1000.0);
  endfunction
endmodule
