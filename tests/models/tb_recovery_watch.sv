// Watches one image's recovery channel inputs and results for the frame spacing rule and a far restart.
module tb_recovery_watch #(
  parameter string NAME = "A"
) (
  input logic        clk,
  input logic        rst,
  input logic        frame_valid,
  input logic [31:0] frame_number,
  input logic        restart,
  input logic        lof,
  input logic        locked,
  input logic        upd_valid,
  input logic [3:0]  upd_circuit,
  input logic [1:0]  upd_kind,
  input logic        upd_ais,
  input logic        upd_slip,
  input logic        trk_valid,
  input logic [2:0]  trk_code,
  input logic [31:0] trk_frame
);

  localparam int MIN_SPACING = 195;         // cycles, the shortest frame on the link
  localparam logic [1:0] KIND_HOLD = 2'd2;
  localparam logic [2:0] CODE_ANCHOR = 3'd6;

  int violations = 0;
  string first_violation = "";

  function automatic void violation(string what);
    if (violations == 0) first_violation = what;
    if (violations < 10) $display("%0.3f us image %s: %s", $realtime / 1000.0, NAME, what);
    violations++;
  endfunction

  // FRAME SPACING
  longint cycle = 0;
  longint last_cycle = -1;
  logic [31:0] last_number;
  int closest = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst) last_cycle = -1;
    else if (frame_valid) begin
      if (last_cycle >= 0 && (closest == 0 || cycle - last_cycle < closest)) closest = int'(cycle - last_cycle);
      if (last_cycle >= 0 && cycle - last_cycle < MIN_SPACING)
        violation($sformatf("frames %0d and %0d reached the recovery channel %0d cycles apart", last_number,
                            frame_number, cycle - last_cycle));
      last_cycle = cycle;
      last_number = frame_number;
    end
  end

  // FAR RESTART
  // After watch_restart the near end must see the restart, declare loss of frame, hold every
  // circuit in AIS, anchor again on the far end's new count and remove AIS on every circuit,
  // with no slip and no second loss of frame after the anchor.
  bit watching = 0;
  realtime mark_ns, restart_ns, lof_ns, hold_ns, anchor_ns, service_ns;
  logic [31:0] number_at_mark, anchor_frame;
  bit seen_restart, seen_lof, seen_hold, seen_anchor, seen_service;
  logic [15:0] held, cleared;
  int slips_after_anchor, lof_after_anchor, unlocked_cycles;

  task automatic watch_restart();
    watching = 1;
    mark_ns = $realtime;
    number_at_mark = last_number;
    {seen_restart, seen_lof, seen_hold, seen_anchor, seen_service} = '0;
    held = '0;
    cleared = '0;
    slips_after_anchor = 0;
    lof_after_anchor = 0;
    unlocked_cycles = 0;
  endtask

  always @(posedge clk) if (watching && !rst) begin
    if (restart && !seen_restart) begin
      seen_restart = 1;
      restart_ns = $realtime;
    end
    if (lof) begin
      if (seen_anchor) lof_after_anchor++;
      else if (!seen_lof) begin
        seen_lof = 1;
        lof_ns = $realtime;
      end
    end
    if (seen_lof && !seen_anchor && upd_valid && upd_kind == KIND_HOLD && upd_ais) begin
      held[upd_circuit] = 1;
      if (held == 16'hFFFF && !seen_hold) begin
        seen_hold = 1;
        hold_ns = $realtime;
      end
    end
    if (seen_anchor) begin
      if (upd_valid && upd_slip) slips_after_anchor++;
      if (!locked) unlocked_cycles++;
      if (upd_valid && !upd_ais) cleared[upd_circuit] = 1;
      if (cleared == 16'hFFFF && !seen_service) begin
        seen_service = 1;
        service_ns = $realtime;
      end
    end
    if (seen_lof && !seen_anchor && trk_valid && trk_code == CODE_ANCHOR) begin
      seen_anchor = 1;
      anchor_ns = $realtime;
      anchor_frame = trk_frame;
    end
  end

  function automatic string since(realtime at);
    return $sformatf("+%0.3f ms", (at - mark_ns) / 1.0e6);
  endfunction

  // Returns the failures of both checks and prints one line for each.
  function automatic int verdict();
    int failures = 0;
    $display("image %s: closest frames at the recovery channel %0d cycles apart", NAME, closest);
    if (violations != 0) begin
      $display("FAIL image %s frame spacing: %0d violations, first %s", NAME, violations, first_violation);
      failures++;
    end
    if (!watching) return failures;
    if (!(seen_restart && seen_lof && seen_hold && seen_anchor && seen_service) ||
        $signed(anchor_frame - number_at_mark) >= 0 || slips_after_anchor != 0 || lof_after_anchor != 0 ||
        unlocked_cycles != 0 || service_ns - mark_ns > 2.0e9) begin
      $display("FAIL image %s far restart: restart %s, loss of frame %s, AIS on all %s, anchor %s on frame %0d against %0d before, AIS removed %s (%04h), %0d slips, %0d losses of frame and %0d unlocked cycles after the anchor",
               NAME, seen_restart ? since(restart_ns) : "never", seen_lof ? since(lof_ns) : "never",
               seen_hold ? since(hold_ns) : $sformatf("never (%04h)", held), seen_anchor ? since(anchor_ns) : "never",
               anchor_frame, number_at_mark, seen_service ? since(service_ns) : "never", cleared,
               slips_after_anchor, lof_after_anchor, unlocked_cycles);
      failures++;
    end else
      $display("image %s far restart: restart %s, loss of frame %s, AIS on all %s, anchor %s on frame %0d against %0d before, AIS removed %s, no slip after the anchor",
               NAME, since(restart_ns), since(lof_ns), since(hold_ns), since(anchor_ns), anchor_frame,
               number_at_mark, since(service_ns));
    return failures;
  endfunction
endmodule
