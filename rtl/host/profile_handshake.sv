// Profile handshake with the modem and run-list protection, driving the mapper's header fields.
module profile_handshake
  import downpour_pkg::MSG_REQUEST, downpour_pkg::MSG_CONFIRM, downpour_pkg::MSG_ACCEPT,
         downpour_pkg::MSG_REJECT, downpour_pkg::MSG_CANCEL;
#(
  parameter int PROFILE_COUNT = downpour_pkg::PROFILES,
  parameter int LEAD = 32,                  // switch frame ahead of the confirm
  parameter int MIN_ANNOUNCE = 16,          // latest accept, in frames before the switch
  parameter int HOLD_FRAMES = 64,
  parameter int ACK_HEADERS = 32
) (
  input  logic        clk,
  input  logic        rst,

  // FRAME TIMING
  input  logic        frame_tick,
  input  logic [31:0] frame_count,          // frame that the next tick starts

  // CONTROL WORDS
  output logic        ctl_tx_valid,
  input  logic        ctl_tx_ready,
  output logic [7:0]  ctl_tx_type,
  output logic [39:0] ctl_tx_arg,
  input  logic        ctl_rx_valid,
  input  logic [7:0]  ctl_rx_type,
  input  logic [39:0] ctl_rx_arg,
  input  logic        modem_link_up,
  input  logic        receive_locked,       // the far frames are tracked

  // MAPPER HEADER FIELDS, SAMPLED AT THE TICK
  output logic [3:0]  cur_profile,
  output logic        ann,
  output logic [3:0]  nxt_profile,
  output logic [31:0] switch_frame,
  output logic [9:0]  unu_mask,
  output logic [9:0]  uack_mask,
  output logic [9:0]  mism_mask,
  output logic        rdi,
  output logic        link_up,

  // FAR HEADER
  input  logic        far_valid,
  input  logic [3:0]  far_cur,
  input  logic [3:0]  far_nxt,
  input  logic        far_ann,
  input  logic [3:0]  far_lidx,
  input  logic [15:0] far_lcrc,
  input  logic [9:0]  far_unu,
  input  logic [9:0]  far_uack,
  input  logic [9:0]  far_mism,

  // PROFILE TABLE HOST PORT
  output logic        table_write,
  input  logic        table_write_ready,
  output logic [3:0]  table_profile,
  output logic [8:0]  table_index,
  output logic [17:0] table_entry,
  output logic        table_check,
  input  logic [PROFILE_COUNT-1:0][15:0] list_crc,
  input  logic [PROFILE_COUNT-1:0]       list_valid,
  input  logic [PROFILE_COUNT-1:0]       list_checking,

  // HOST REQUESTS
  input  logic        force_valid,
  input  logic [3:0]  force_profile,
  output logic        force_waiting,
  input  logic        list_unlock,
  input  logic        list_lock,
  input  logic [3:0]  list_select,
  input  logic        entry_write,
  input  logic [3:0]  entry_profile,
  input  logic [8:0]  entry_index,
  input  logic [17:0] entry_data,

  // HOST STATUS AND EVENTS
  output logic        confirm_outstanding,
  output logic [3:0]  receive_profile,
  output logic [9:0]  open_mask,
  output logic [9:0]  mismatch_reported,
  output logic [9:0]  in_use,
  output logic [PROFILE_COUNT-1:0][15:0] far_crc,
  output logic        check_failed,
  output logic [15:0] steps_taken,
  output logic [15:0] steps_refused,
  output logic        step_event,
  output logic        refuse_event,
  output logic        table_error,
  output logic        mismatch_change
);

  localparam logic [9:0] EXISTS = 10'((1 << PROFILE_COUNT) - 1);

  typedef enum logic [1:0] {IDLE, CONFIRMED, ANNOUNCED, SWITCHING} phase_t;

  // HANDSHAKE STATE
  phase_t      phase;
  logic [3:0]  target;
  logic        target_host;
  logic [31:0] switch_number;               // N
  logic [6:0]  distance;                    // N - frame_count while a switch is open
  logic        want_valid;
  logic [7:0]  want;
  logic        want_host;
  logic        defer_valid;                 // modem request that met a host force
  logic [7:0]  defer;
  logic        cancel_pending;
  logic [31:0] cancel_number;
  logic        refuse_pending;
  logic [7:0]  refuse_profile;

  // FAR USE OF THE LISTS
  logic [3:0]  far_current, far_next;
  logic        far_announced;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_current <= '0;
      far_next <= '0;
      far_announced <= 1'b0;
    end else if (far_valid) begin
      far_current <= far_cur;
      far_next <= far_nxt;
      far_announced <= far_ann;
    end
  end

  // Profile numbers index 16-bit masks, so a far header naming a profile that does not
  // exist here sets nothing.
  logic [9:0]  usable, pending_local;
  logic [15:0] allowed, pending_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] use_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign allowed = 16'(usable);

  always_comb begin
    pending_wide = '0;
    if (phase != IDLE) pending_wide[target] = 1'b1;
    use_wide = pending_wide;
    use_wide[cur_profile] = 1'b1;
    use_wide[far_current] = 1'b1;
    if (far_announced) use_wide[far_next] = 1'b1;
    pending_local = pending_wide[9:0] & EXISTS;
    in_use = use_wide[9:0] & EXISTS;
  end

  // NEXT STATE
  // The rules of the protocol model are applied one after another inside the cycle, in the
  // order: start or refusal of a waiting request, received word, host force, frame. The first
  // reads only registers, so the received word never sits in front of the confirm arithmetic.
  phase_t      phase_n;
  logic [3:0]  target_n, cur_n;
  logic        target_host_n;
  logic [31:0] number_n;
  logic [6:0]  distance_n, remaining;
  logic        want_valid_n, want_host_n, defer_valid_n;
  logic [7:0]  want_n, defer_n;
  logic        cancel_n, refuse_n;
  logic [31:0] cancel_number_n;
  logic [7:0]  refuse_profile_n;
  logic        send, step, refuse;
  logic [7:0]  send_type;
  logic [39:0] send_arg;
  logic        busy, serve, starts;
  logic        request, answered;
  logic [7:0]  asked;

  assign busy = ctl_tx_valid || !ctl_tx_ready;
  assign remaining = distance - 7'(frame_tick);  // N minus the frame of the next header
  assign request = ctl_rx_valid && ctl_rx_type == MSG_REQUEST;
  assign asked = ctl_rx_arg[39:32];
  assign answered = ctl_rx_valid && phase == CONFIRMED && ctl_rx_arg[31:0] == switch_number;

  // A request for the profile in use is dropped without an answer.
  assign serve = !busy && !cancel_pending && !refuse_pending && phase == IDLE && want_valid && modem_link_up;
  assign starts = serve && want != 8'(cur_profile) && want < 8'(PROFILE_COUNT) && allowed[want[3:0]];

  always_comb begin
    phase_n = phase;
    target_n = target;
    target_host_n = target_host;
    cur_n = cur_profile;
    number_n = switch_number;
    distance_n = distance - 7'(frame_tick && phase != IDLE);
    want_valid_n = want_valid;
    want_n = want;
    want_host_n = want_host;
    defer_valid_n = defer_valid;
    defer_n = defer;
    cancel_n = cancel_pending;
    cancel_number_n = cancel_number;
    refuse_n = refuse_pending;
    refuse_profile_n = refuse_profile;
    send = 1'b0;
    send_type = MSG_CONFIRM;
    send_arg = '0;
    step = 1'b0;
    refuse = 1'b0;

    // one word out
    if (!busy && cancel_pending) begin
      send = 1'b1;
      send_type = MSG_CANCEL;
      send_arg = {8'h00, cancel_number};
      cancel_n = 1'b0;
    end else if (!busy && refuse_pending) begin
      send = 1'b1;
      send_type = MSG_REJECT;
      send_arg = {refuse_profile, 32'd0};
      refuse_n = 1'b0;
    end else if (serve) begin
      if (starts) begin
        phase_n = CONFIRMED;
        target_n = want[3:0];
        target_host_n = want_host;
        number_n = frame_count + 32'(frame_tick) + 32'(LEAD);
        distance_n = 7'(LEAD);
        send = 1'b1;
        send_type = MSG_CONFIRM;
        send_arg = {4'h0, want[3:0], number_n};
      end else if (want != 8'(cur_profile)) begin
        refuse = 1'b1;
        refuse_n = !want_host;
        refuse_profile_n = want;
      end
      want_valid_n = defer_valid && !(starts && defer == want);
      want_n = defer;
      want_host_n = 1'b0;
      defer_valid_n = 1'b0;
    end

    // received word
    // A request for the profile already confirmed is answered by that confirm, and it is the
    // latest request, so whatever waits is dropped.
    if (request) begin
      if (phase_n != IDLE && 8'(target_n) == asked) begin
        want_valid_n = 1'b0;
        defer_valid_n = 1'b0;
      end else if (force_valid) begin
        defer_valid_n = 1'b1;
        defer_n = asked;
      end else begin
        want_valid_n = 1'b1;
        want_n = asked;
        want_host_n = 1'b0;
        defer_valid_n = 1'b0;
      end
    end
    if (answered && ctl_rx_type == MSG_ACCEPT && remaining >= 7'(MIN_ANNOUNCE)) begin
      if (allowed[target]) phase_n = ANNOUNCED;
      else begin
        phase_n = IDLE;
        cancel_n = 1'b1;
        cancel_number_n = switch_number;
        if (!want_valid_n) begin
          want_valid_n = 1'b1;
          want_n = 8'(target);
          want_host_n = target_host;
        end
      end
    end
    if (answered && ctl_rx_type == MSG_REJECT) begin
      phase_n = IDLE;
      refuse = 1'b1;
    end

    // host force
    if (force_valid) begin
      want_valid_n = 1'b1;
      want_n = 8'(force_profile);
      want_host_n = 1'b1;
      if (!request) defer_valid_n = 1'b0;
    end

    // frame
    // The header fields change at the tick that starts N - 1, so that the header of N is the first
    // in the new profile. The switch stays open until the tick of N, because the modem holds it
    // until then and must not see a new CONFIRM.
    if (phase == ANNOUNCED && remaining == 0) begin
      cur_n = target;
      phase_n = SWITCHING;
      step = 1'b1;
    end
    if (phase == SWITCHING && frame_tick) phase_n = IDLE;
    if (phase == CONFIRMED && phase_n == CONFIRMED && remaining < 7'(MIN_ANNOUNCE)) begin
      phase_n = IDLE;
      cancel_n = 1'b1;
      cancel_number_n = switch_number;
      if (!want_valid_n) begin
        want_valid_n = 1'b1;
        want_n = 8'(target);
        want_host_n = target_host;
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      target <= '0;
      target_host <= 1'b0;
      cur_profile <= '0;
      switch_number <= '0;
      distance <= '0;
      want_valid <= 1'b0;
      want <= '0;
      want_host <= 1'b0;
      defer_valid <= 1'b0;
      defer <= '0;
      cancel_pending <= 1'b0;
      cancel_number <= '0;
      refuse_pending <= 1'b0;
      refuse_profile <= '0;
      ctl_tx_valid <= 1'b0;
      ctl_tx_type <= '0;
      ctl_tx_arg <= '0;
      steps_taken <= '0;
      steps_refused <= '0;
      step_event <= 1'b0;
      refuse_event <= 1'b0;
      rdi <= 1'b1;
      link_up <= 1'b0;
    end else begin
      phase <= phase_n;
      target <= target_n;
      target_host <= target_host_n;
      cur_profile <= cur_n;
      switch_number <= number_n;
      distance <= distance_n;
      want_valid <= want_valid_n;
      want <= want_n;
      want_host <= want_host_n;
      defer_valid <= defer_valid_n;
      defer <= defer_n;
      cancel_pending <= cancel_n;
      cancel_number <= cancel_number_n;
      refuse_pending <= refuse_n;
      refuse_profile <= refuse_profile_n;

      if (ctl_tx_valid && ctl_tx_ready) ctl_tx_valid <= 1'b0;
      if (send) begin
        ctl_tx_valid <= 1'b1;
        ctl_tx_type <= send_type;
        ctl_tx_arg <= send_arg;
      end

      step_event <= step;
      refuse_event <= refuse;
      if (step) steps_taken <= steps_taken + 16'd1;
      if (refuse) steps_refused <= steps_refused + 16'd1;
      rdi <= !receive_locked;
      link_up <= modem_link_up;
    end
  end

  assign ann = phase == ANNOUNCED;
  assign nxt_profile = ann ? target : cur_profile;
  assign switch_frame = switch_number;
  assign confirm_outstanding = phase == CONFIRMED;
  assign force_waiting = want_valid && want_host;
  assign receive_profile = far_current;

  // RUN-LIST PROTECTION
  list_guard #(
    .PROFILE_COUNT(PROFILE_COUNT),
    .HOLD_FRAMES(HOLD_FRAMES),
    .ACK_HEADERS(ACK_HEADERS)
  ) guard (
    .clk(clk),
    .rst(rst),
    .frame_tick(frame_tick),
    .unlock(list_unlock),
    .lock(list_lock),
    .select(list_select),
    .entry_write(entry_write),
    .entry_profile(entry_profile),
    .entry_index(entry_index),
    .entry_data(entry_data),
    .table_write(table_write),
    .table_write_ready(table_write_ready),
    .table_profile(table_profile),
    .table_index(table_index),
    .table_entry(table_entry),
    .table_check(table_check),
    .list_crc(list_crc),
    .list_valid(list_valid),
    .list_checking(list_checking),
    .in_use(in_use),
    .local_pending(pending_local),
    .far_valid(far_valid),
    .far_lidx(far_lidx),
    .far_lcrc(far_lcrc),
    .far_unu(far_unu),
    .far_uack(far_uack),
    .far_mism(far_mism),
    .unu_mask(unu_mask),
    .uack_mask(uack_mask),
    .mism_mask(mism_mask),
    .usable(usable),
    .open_mask(open_mask),
    .mismatch_reported(mismatch_reported),
    .far_crc(far_crc),
    .check_failed(check_failed),
    .table_error(table_error),
    .mismatch_change(mismatch_change)
  );

endmodule
