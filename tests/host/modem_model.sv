// Modem side of the control words and the radio, following the handshake rules, with its checks.
module modem_model
  import host_tb_pkg::*;
#(
  parameter string NAME = "near"
) (
  input  logic        clk,
  input  logic        rst,

  // CONTROL WORDS
  input  logic        ctl_tx_valid,
  output logic        ctl_tx_ready,
  input  logic [7:0]  ctl_tx_type,
  input  logic [39:0] ctl_tx_arg,
  output logic        ctl_rx_valid,
  output logic [7:0]  ctl_rx_type,
  output logic [39:0] ctl_rx_arg,

  // FRAMES SENT TO THE MODEM
  input  logic        frame_tick,
  input  logic [31:0] frame_count,
  input  header_t     header
);

  // SETTINGS
  bit scripted = 0;                         // words move only when the replay says so
  int deliver_delay = 40;                   // cycles from a word taken to its arrival
  int ack_delay = 40;                       // cycles from arrival to the acknowledge
  int answer_delay = 100;                   // cycles from a CONFIRM to the modem's answer
  int answer_policy = 1;                    // 1 accept, 0 reject, -1 hold every answer
  bit drop_late_answer = 1;
  bit local_bad [logic [31:0]];             // frames whose header the modem cannot read

  // WORD LOGS
  word_t sent [$];                          // every word taken from the FPGA
  word_t delivered [$];                     // every word given to the FPGA

  // FPGA TO MODEM
  bit     flight_valid = 0;
  word_t  flight;
  bit     flight_arrived = 0;
  longint flight_due;

  initial begin
    ctl_tx_ready = 1;
    ctl_rx_valid = 0;
    ctl_rx_type = 0;
    ctl_rx_arg = 0;
  end

  // MODEM STATE
  bit          open_valid = 0;              // a CONFIRM received and not yet closed
  logic [3:0]  open_profile;
  logic [31:0] open_frame;
  bit          answer_pending = 0;          // answer owed and not yet sent
  bit          answer_decided = 0;
  logic [7:0]  answer_kind;
  logic [3:0]  answer_profile;
  logic [31:0] answer_frame;
  longint      answer_due;
  bit          accepted = 0;
  logic [3:0]  accepted_profile;
  logic [31:0] accepted_frame;
  bit          committed = 0;
  logic [3:0]  radio = 0;
  bit          request_pending = 0;
  logic [3:0]  request_profile;
  bit          radio_check = 1;
  int          radio_errors = 0;
  int          violations = 0;

  // MODEM TO FPGA
  bit     outbound_valid = 0;
  word_t  outbound;
  longint outbound_due;

  function automatic void violation(string what);
    violations++;
    fail($sformatf("%s modem: %s", NAME, what));
  endfunction

  // Words that the modem receives change its state here.
  function automatic void receive(word_t word);
    logic [3:0]  profile = word.arg[35:32];
    logic [31:0] number = word.arg[31:0];
    case (word.kind)
      CONFIRM: begin
        if (answer_pending) violation($sformatf("confirm arrived before the modem answered the last one (%s)",
                                                word_text(word.kind, word.arg)));
        if (accepted) violation($sformatf("CONFIRM for %0d while the switch at %0d is accepted", number,
                                          accepted_frame));
        open_valid = 1;
        open_profile = profile;
        open_frame = number;
        answer_pending = 1;
        answer_decided = 0;
        answer_profile = profile;
        answer_frame = number;
        if (!scripted && answer_policy >= 0) form_answer(answer_policy == 1, cycle + answer_delay);
      end
      CANCEL: begin
        if (committed && accepted_frame == number) violation($sformatf("CANCEL(%0d) reached a committed switch", number));
        if (open_valid && open_frame == number) open_valid = 0;
        if (accepted && accepted_frame == number) accepted = 0;
        if (drop_late_answer && answer_pending && answer_frame == number) answer_pending = 0;
      end
      REJECT: ;
      default: violation($sformatf("unexpected word %s", word_text(word.kind, word.arg)));
    endcase
  endfunction

  function automatic void form_answer(bit accept, longint due);
    if (!open_valid || !answer_pending) begin
      violation("asked to answer with no CONFIRM open");
      return;
    end
    answer_decided = 1;
    answer_kind = accept ? ACCEPT : REJECT;
    answer_due = due;
    if (accept) begin
      accepted = 1;
      accepted_profile = open_profile;
      accepted_frame = open_frame;
      committed = 0;
    end
  endfunction

  // The answer goes first, then a request.
  function automatic bit send_next(longint due);
    if (outbound_valid) return 0;
    if (answer_pending && answer_decided) begin
      outbound = '{answer_kind, {4'd0, answer_profile, answer_frame}, 0, 0};
      answer_pending = 0;
    end else if (request_pending) begin
      outbound = '{REQUEST, {4'd0, request_profile, 32'd0}, 0, 0};
      request_pending = 0;
    end else return 0;
    outbound_valid = 1;
    outbound_due = due;
    return 1;
  endfunction

  // SCRIPTED STEPS
  task automatic request(int profile);
    request_pending = 1;
    request_profile = 4'(profile);
  endtask

  task automatic answer(bit accept);
    form_answer(accept, cycle);
  endtask

  // Sends the waiting word, which reaches the FPGA at the next negative edge unless held.
  task automatic send(bit hold = 0);
    if (!send_next(hold ? 64'h7FFF_FFFF_FFFF_FFFF : cycle)) violation("nothing to send");
  endtask

  task automatic word_reaches_fpga();
    if (!outbound_valid) begin
      violation("no word in flight toward the FPGA");
      return;
    end
    outbound_due = cycle;
    wait (!outbound_valid);
  endtask

  task automatic word_reaches_modem();
    if (!flight_valid || flight_arrived) begin
      violation("no word in flight toward the modem");
      return;
    end
    flight_due = cycle;
    wait (flight_arrived);
  endtask

  task automatic acknowledge_reaches_fpga();
    if (!flight_valid) begin
      violation("no word waiting for its acknowledge");
      return;
    end
    if (!flight_arrived) violation("acknowledge before the word arrived");
    @(negedge clk);
    ctl_tx_ready = 1;
    flight_valid = 0;
  endtask

  // Drives one word at the negative edge of the chosen cycle, bypassing the queue.
  // It is called at a negative edge and drives just after it, so that a word the queue starts at
  // the same edge is seen as a collision.
  task automatic deliver_in_cycle(logic [7:0] kind, logic [39:0] arg, longint at);
    while (cycle < at) @(negedge clk);
    #0.01;
    if (ctl_rx_valid) violation("two words toward the FPGA in one cycle");
    ctl_rx_valid = 1;
    ctl_rx_type = kind;
    ctl_rx_arg = arg;
    delivered.push_back('{kind, arg, cycle, frame_count + 32'(frame_tick)});
  endtask

  // Leaves the step-by-step replay: held words move on and an owed answer follows the policy.
  task automatic run_freely();
    scripted = 0;
    if (flight_valid) flight_due = cycle;
    if (outbound_valid) outbound_due = cycle;
    if (answer_pending && !answer_decided && answer_policy >= 0) form_answer(answer_policy == 1, cycle);
  endtask

  // WORDS TAKEN FROM THE FPGA
  // Every input of the unit changes at a negative edge, so ctl_tx_ready falls there too.
  bit taken = 0;

  always @(posedge clk) begin
    if (rst) begin
      flight_valid = 0;
    end else if (ctl_tx_valid && ctl_tx_ready) begin
      flight = '{ctl_tx_type, ctl_tx_arg, cycle, frame_count + 32'(frame_tick)};
      sent.push_back(flight);
      flight_valid = 1;
      flight_arrived = 0;
      flight_due = scripted ? 64'h7FFF_FFFF_FFFF_FFFF : cycle + deliver_delay;
      taken = 1;
    end
  end

  // ARRIVALS, ANSWERS AND ACKNOWLEDGES
  always @(negedge clk) begin
    if (taken) ctl_tx_ready = 0;
    taken = 0;
    if (rst) ctl_tx_ready = 1;

    if (flight_valid && !flight_arrived && cycle >= flight_due) begin
      flight_arrived = 1;
      receive(flight);
      if (!scripted) flight_due = cycle + ack_delay;
    end else if (flight_valid && flight_arrived && !scripted && cycle >= flight_due) begin
      ctl_tx_ready = 1;
      flight_valid = 0;
    end

    if (!scripted && !outbound_valid && ((answer_pending && answer_decided && cycle >= answer_due) || request_pending))
      void'(send_next(cycle + deliver_delay));

    ctl_rx_valid = 0;
    if (outbound_valid && cycle >= outbound_due && !rst) begin
      ctl_rx_valid = 1;
      ctl_rx_type = outbound.kind;
      ctl_rx_arg = outbound.arg;
      outbound.cycle = cycle;
      outbound.frame = frame_count + 32'(frame_tick);
      delivered.push_back(outbound);
      outbound_valid = 0;
    end
  end

  // FRAMES
  // The modem commits on a good header that announces its accepted switch and moves its radio only
  // at that frame. A switch frame that passes without an announcement is dropped.
  always @(posedge clk) begin
    if (frame_tick && !rst) begin
      automatic logic [31:0] number = frame_count;
      automatic bit readable = !local_bad.exists(number);

      if (readable && header.ann) begin
        if (accepted && header.sw == accepted_frame && header.nxt == accepted_profile) committed = 1;
        else violation($sformatf("frame %0d announces %0d at %0d, which the modem has not accepted", number,
                                 header.nxt, header.sw));
      end

      if (accepted && number == accepted_frame) begin
        if (committed) radio = accepted_profile;
        accepted = 0;
        committed = 0;
      end
      if (open_valid && $signed(number - open_frame) >= 0) open_valid = 0;
      if (drop_late_answer && answer_pending && $signed(number - answer_frame) >= 0) answer_pending = 0;

      if (radio != header.cur) radio_errors++;
      if (radio_check && radio != header.cur && radio_errors <= 3) begin
        violation($sformatf("radio profile %0d differs from the profile %0d of frame %0d", radio, header.cur,
                            number));
      end
    end
  end

  // A core reset of the FPGA returns it to profile 0, and the modem follows.
  always @(posedge clk)
    if (rst) begin
      open_valid = 0;
      accepted = 0;
      committed = 0;
      answer_pending = 0;
      outbound_valid = 0;
      radio = 0;
    end

endmodule
