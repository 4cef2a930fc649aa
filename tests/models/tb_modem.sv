// Two modems and the radio hop between them, with the profile handshake and scripted faults.
module tb_modem #(
  parameter real A_OFFSET_PPM = 30.0,
  parameter real B_OFFSET_PPM = -45.0,
  parameter int INITIAL_PROFILE = 0,
  parameter real LINK_UP_NS = 5000.0
) (
  input  logic [3:0] a_tx_lane,
  input  logic       a_tx_fclk,
  output logic [3:0] a_rx_lane,
  output logic       a_rx_fclk,
  input  logic [3:0] b_tx_lane,
  input  logic       b_tx_fclk,
  output logic [3:0] b_rx_lane,
  output logic       b_rx_fclk
);
  import tb_pkg::*;

  // End 0 is the modem at image A and end 1 the one at image B. Direction e is the radio path
  // from end e to the other end, and carries image e's transmit frames.
  tb_link_rx #(.NAME("modem A receive")) from_a (.lane(a_tx_lane), .fclk(a_tx_fclk));
  tb_link_rx #(.NAME("modem B receive")) from_b (.lane(b_tx_lane), .fclk(b_tx_fclk));
  tb_link_tx #(.OFFSET_PPM(A_OFFSET_PPM)) to_a (.lane(a_rx_lane), .fclk(a_rx_fclk));
  tb_link_tx #(.OFFSET_PPM(B_OFFSET_PPM), .CLOCK_DELAY_NS(2.1)) to_b (.lane(b_rx_lane), .fclk(b_rx_fclk));

  localparam real REPEAT_NS = 8000.0;
  localparam real START_TOLERANCE_NS = 1000.0;
  localparam real COPY_SPACING_NS = 7900.0;  // 8 us less one column slot and the clock offsets

  // STATE
  int radio_profile [2] = '{INITIAL_PROFILE, INITIAL_PROFILE};
  int requested [2] = '{-1, -1};
  int pending_profile [2] = '{-1, -1};
  logic [31:0] pending_frame [2];
  int queued_profile [2] = '{-1, -1};  // a second accepted switch, which the image must not ask for
  logic [31:0] queued_frame [2];
  logic [31:0] last_frame [2];
  bit frame_seen [2] = '{0, 0};
  int unchecked_starts [2] = '{0, 0};  // frames after a planned reset whose spacing is not judged
  real last_start_ns [2] = '{0.0, 0.0};
  real last_release_ns [2] = '{0.0, 0.0};
  real latency_ns [2][PROFILES];
  bit radio_up = 1;

  // scripted faults
  int drop_count [2] = '{0, 0};
  int corrupt_count [2] = '{0, 0};
  int corrupt_byte [2] = '{0, 0};
  logic [7:0] corrupt_mask [2] = '{0, 0};
  bit corrupt_countdown [2] = '{0, 0};
  int corrupt_words [2] = '{0, 0};    // sent toward the image with a bad CRC
  int ignore_words [2] = '{0, 0};     // taken from the image as if their CRC had failed
  real accept_delay_ns [2] = '{0.0, 0.0}; // for the next CONFIRM only
  real ack_hold_ns [2] = '{0.0, 0.0};     // for the next CONFIRM only
  logic [31:0] cancelled [2][$];
  bit reject_next [2] = '{0, 0};

  // control words
  logic [7:0] next_sequence [2] = '{8'h00, 8'h80};
  logic [63:0] outstanding [2][logic [7:0]];
  real outstanding_sent_ns [2][logic [7:0]];
  int outstanding_tries [2][logic [7:0]];
  int last_acted [2] = '{-1, -1};
  logic [63:0] last_acted_word [2];
  int held [2] = '{-1, -1};            // sequence number whose ACK is held back
  int watched [2] = '{-1, -1};         // the last held one, whose copies are timed
  real watched_copies_ns [2][$];
  real closest_copies_ns [2] = '{0.0, 0.0};
  logic [63:0] held_ack [2];
  bit held_ack_waiting [2] = '{0, 0};

  bit trace = $test$plusargs("trace_words");

  // results
  int violations = 0;
  string first_violation = "";
  string last_violation = "";
  int frames_in [2] = '{0, 0};
  int frames_carried [2] = '{0, 0};
  int frames_dropped [2] = '{0, 0};
  int switches [2] = '{0, 0};
  int cancels [2] = '{0, 0};
  int rejects [2] = '{0, 0};
  int duplicates [2] = '{0, 0};
  int messages [2] = '{0, 0};
  int words_from_image [2] = '{0, 0};
  real worst_start_error_ns [2] = '{0.0, 0.0};

  function automatic string end_name(int e);
    return e == 0 ? "A" : "B";
  endfunction

  function automatic void violation(int e, string what);
    if (violations == 0)
      first_violation = $sformatf("modem %s at %0.3f us: %s", end_name(e), $realtime / 1000.0, what);
    last_violation = $sformatf("modem %s at %0.3f us: %s", end_name(e), $realtime / 1000.0, what);
    violations++;
    if (violations <= 20) $display("modem %s at %0.3f us: %s", end_name(e), $realtime / 1000.0, what);
  endfunction

  function automatic void to_image(int e, logic [63:0] word);
    if (trace) $display("%0.3f us modem %s sends %016h", $realtime / 1000.0, end_name(e), word);
    if (corrupt_words[e] > 0) begin
      corrupt_words[e]--;
      word ^= 64'h0000_0100_0000_0000;
    end
    if (e == 0) to_a.send_word(word);
    else to_b.send_word(word);
  endfunction

  function automatic void send_message(int e, logic [7:0] kind, logic [39:0] argument);
    logic [7:0] number = next_sequence[e];
    logic [63:0] word = control_word(number, kind, argument);
    next_sequence[e] = number + 1'b1;
    outstanding[e][number] = word;
    outstanding_sent_ns[e][number] = $realtime;
    outstanding_tries[e][number] = 1;
    to_image(e, word);
  endfunction

  // RADIO
  // A frame leaves the far modem after the latency of the profile it travelled in, counted from
  // its start column, and never before the frame ahead of it. Counting from the start keeps the
  // arrival of a frame independent of its length, so a step at equal latencies moves nothing.
  function automatic void carry(int e, tb_frame frame);
    tb_frame copy = new();
    copy.bytes = frame.bytes;
    copy.release_ns = frame.start_ns + latency_ns[e][radio_profile[e]];
    if (copy.release_ns < last_release_ns[e]) copy.release_ns = last_release_ns[e];
    last_release_ns[e] = copy.release_ns;
    if (corrupt_count[e] > 0 && corrupt_byte[e] < copy.bytes.size()) begin
      corrupt_count[e]--;
      copy.bytes[corrupt_byte[e]] ^= corrupt_mask[e];
    end
    if (corrupt_countdown[e] && pending_profile[e] >= 0) copy.bytes[14] ^= 8'hFF;
    frames_carried[e]++;
    if (e == 0) to_b.send_frame(copy);
    else to_a.send_frame(copy);
  endfunction

  function automatic void take_frame(int e, tb_frame frame);
    int length = frame.bytes.size();
    logic [31:0] number;
    int current;
    int next;
    logic [15:0] switch_low;
    bit announced;
    bit switched_here = 0;
    frames_in[e]++;
    if (length < HEADER_BYTES || profile_of_length(length) < 0) begin
      violation(e, $sformatf("frame of %0d bytes matches no profile", length));
      return;
    end
    if (frame.errored) violation(e, "frame with a code or disparity error");
    if (!frame.header_good()) violation(e, "header fails its HCRC");
    number = frame.field32(0);
    current = frame.bytes[4][7:4];
    next = frame.bytes[4][3:0];
    switch_low = {frame.bytes[5], frame.bytes[6]};
    announced = frame.bytes[7][7];

    // frame counter and start spacing
    if (frame_seen[e]) begin
      real error_ns = frame.start_ns - last_start_ns[e] - FRAME_NS * (number - last_frame[e]);
      if (number != last_frame[e] + 1) violation(e, $sformatf("frame counter went from %0d to %0d", last_frame[e], number));
      if (error_ns < 0.0) error_ns = -error_ns;
      if (error_ns > worst_start_error_ns[e] && unchecked_starts[e] == 0) worst_start_error_ns[e] = error_ns;
      if (unchecked_starts[e] > 0) unchecked_starts[e]--;
      else if (error_ns > START_TOLERANCE_NS)
        violation(e, $sformatf("frame %0d started %0.1f ns off its 125 us slot", number, error_ns));
    end
    frame_seen[e] = 1;
    last_frame[e] = number;
    last_start_ns[e] = frame.start_ns;

    // profile, switch and announcement
    if (trace && (announced || current != radio_profile[e]))
      $display("%0.3f us modem %s: frame %0d CUR %0d NXT %0d ANN %b SW %04h", $realtime / 1000.0, end_name(e), number,
               current, next, announced, switch_low);
    if (pending_profile[e] >= 0 && number == pending_frame[e]) begin
      if (current != pending_profile[e])
        violation(e, $sformatf("switch frame %0d sent in profile %0d, accepted %0d", number, current, pending_profile[e]));
      else switches[e]++;
      switched_here = 1;
      radio_profile[e] = pending_profile[e];
      pending_profile[e] = -1;
      promote(e);
      requested[e] = -1;
    end else begin
      if (pending_profile[e] >= 0 && $signed(number - pending_frame[e]) > 0) begin
        violation(e, $sformatf("accepted switch at frame %0d not taken", pending_frame[e]));
        pending_profile[e] = -1;
        promote(e);
      end
      if (current != radio_profile[e])
        violation(e, $sformatf("frame %0d in profile %0d while the radio is in profile %0d", number, current, radio_profile[e]));
    end
    if (announced && !(switched_here && next == current) &&
        (pending_profile[e] < 0 || next != pending_profile[e] || switch_low != pending_frame[e][15:0]) &&
        (queued_profile[e] < 0 || next != queued_profile[e] || switch_low != queued_frame[e][15:0]))
        violation(e, $sformatf("frame %0d announces profile %0d at %04h, not accepted by the modem", number, next, switch_low));
    if (length != PAYLOAD_BYTES[current])
      violation(e, $sformatf("frame of %0d bytes in profile %0d", length, current));
    if (length > radio_capacity(radio_profile[e]))
      violation(e, $sformatf("frame of %0d bytes exceeds the %0d-byte capacity of profile %0d", length,
                             radio_capacity(radio_profile[e]), radio_profile[e]));

    if (!radio_up || drop_count[e] > 0) begin
      if (radio_up) drop_count[e]--;
      frames_dropped[e]++;
      return;
    end
    carry(e, frame);
  endfunction

  function automatic void promote(int e);
    pending_profile[e] = queued_profile[e];
    pending_frame[e] = queued_frame[e];
    queued_profile[e] = -1;
  endfunction

  // CONTROL WORDS FROM THE IMAGE
  task automatic take_word(int e, logic [63:0] word, real at_ns);
    logic [7:0] number = word[63:56];
    logic [7:0] kind = word[55:48];
    logic [39:0] argument = word[47:8];
    logic [31:0] switch_frame = argument[31:0];
    words_from_image[e]++;
    if (trace) $display("%0.3f us modem %s takes %016h, pending %0d at %0d", $realtime / 1000.0, end_name(e), word,
                        pending_profile[e], pending_frame[e]);
    if (!control_word_good(word)) begin
      violation(e, $sformatf("word %016h from the image fails its CRC", word));
      return;
    end
    if (ignore_words[e] > 0 && kind != MSG_ACK) begin
      ignore_words[e]--;
      return;
    end
    if (kind == MSG_ACK) begin
      if (outstanding[e].exists(argument[39:32])) outstanding[e].delete(argument[39:32]);
      return;
    end

    // held ACK and the spacing of its copies
    if (kind == MSG_CONFIRM && ack_hold_ns[e] > 0.0 && last_acted[e] != number) begin
      held[e] = number;
      watched[e] = number;
      watched_copies_ns[e].delete();
      fork
        automatic int held_end = e;
        automatic real hold_ns = ack_hold_ns[e];
        begin
          #(hold_ns);
          held_ack[held_end] = control_word(next_sequence[held_end], MSG_ACK, {8'(held[held_end]), 32'h0});
          held_ack_waiting[held_end] = 1;
          to_image(held_end, held_ack[held_end]);
          next_sequence[held_end]++;
          held[held_end] = -1;
        end
      join_none
      ack_hold_ns[e] = 0.0;
    end
    if (watched[e] == number) begin
      int copies = watched_copies_ns[e].size();
      if (copies != 0) begin
        real gap = at_ns - watched_copies_ns[e][copies - 1];
        if (copies == 1 || gap < closest_copies_ns[e]) closest_copies_ns[e] = gap;
        if (gap < COPY_SPACING_NS)
          violation(e, $sformatf("copy %0d of sequence %0d came %0.3f us after copy %0d", copies + 1, number,
                                 gap / 1000.0, copies));
      end
      watched_copies_ns[e].push_back(at_ns);
    end

    if (held[e] != number) begin
      to_image(e, control_word(next_sequence[e], MSG_ACK, {number, 32'h0}));
      next_sequence[e]++;
    end
    if (last_acted[e] == number) begin
      duplicates[e]++;
      if (last_acted_word[e] != word) violation(e, $sformatf("sequence number %0d reused for another word", number));
      return;
    end
    last_acted[e] = number;
    last_acted_word[e] = word;
    messages[e]++;
    case (kind)
      MSG_CONFIRM: begin
        int profile = argument[39:32];
        if (pending_profile[e] >= 0 && pending_frame[e] != switch_frame)
          violation(e, $sformatf("CONFIRM of frame %0d while the switch at frame %0d is pending", switch_frame,
                                 pending_frame[e]));
        if (frame_seen[e] && ($signed(switch_frame - last_frame[e]) < 16 || $signed(switch_frame - last_frame[e]) > 40))
          violation(e, $sformatf("CONFIRM names frame %0d while frame %0d is being sent", switch_frame, last_frame[e]));
        if (reject_next[e]) begin
          reject_next[e] = 0;
          rejects[e]++;
          send_message(e, MSG_REJECT, {8'(profile), switch_frame});
        end else begin
          real delay_ns = accept_delay_ns[e];
          accept_delay_ns[e] = 0.0;
          // A frame cancelled while its ACCEPT was held back is never accepted.
          fork
            begin
              #(delay_ns);
              if (!(switch_frame inside {cancelled[e]})) begin
                if (pending_profile[e] >= 0 && pending_frame[e] != switch_frame) begin
                  queued_profile[e] = profile;
                  queued_frame[e] = switch_frame;
                end else begin
                  pending_profile[e] = profile;
                  pending_frame[e] = switch_frame;
                end
                send_message(e, MSG_ACCEPT, {8'h00, switch_frame});
              end
            end
          join_none
        end
      end
      MSG_CANCEL: begin
        cancels[e]++;
        cancelled[e].push_back(switch_frame);
        if (queued_profile[e] >= 0 && queued_frame[e] == switch_frame) queued_profile[e] = -1;
        if (pending_profile[e] >= 0 && pending_frame[e] == switch_frame) begin
          pending_profile[e] = -1;
          promote(e);
        end
      end
      MSG_REJECT: begin
        rejects[e]++;
        requested[e] = -1;
      end
      default: violation(e, $sformatf("unexpected message type %02h from the image", kind));
    endcase
  endtask

  // PROCESSES
  initial begin
    for (int e = 0; e < 2; e++)
      for (int p = 0; p < PROFILES; p++) latency_ns[e][p] = 300_000.0;
    to_a.started = 1;
    to_b.started = 1;
    #(LINK_UP_NS);
    send_message(0, MSG_LINK, 40'h01_0000_0000);
    send_message(1, MSG_LINK, 40'h01_0000_0000);
  end

  initial forever begin
    @(from_a.frame_event);
    while (from_a.frames.size() != 0) take_frame(0, from_a.frames.pop_front());
  end

  initial forever begin
    @(from_b.frame_event);
    while (from_b.frames.size() != 0) take_frame(1, from_b.frames.pop_front());
  end

  initial forever begin
    @(from_a.word_event);
    while (from_a.words.size() != 0) take_word(0, from_a.words.pop_front(), from_a.word_times.pop_front());
  end

  initial forever begin
    @(from_b.word_event);
    while (from_b.words.size() != 0) take_word(1, from_b.words.pop_front(), from_b.word_times.pop_front());
  end

  // Unacknowledged words are sent again 8 us after their last copy left, and forty copies
  // without an ACK is a failure. After a latency fall the released frames can hold the link
  // for most of a millisecond, so a copy still waiting behind them is neither repeated nor
  // counted as a try. Every word of an end has its own sequence number, a corrupted copy too.
  function automatic bit still_queued(int e, logic [7:0] number);
    return e == 0 ? to_a.holds_sequence(number) : to_b.holds_sequence(number);
  endfunction

  // The held ACK must reach the image while it sends a frame, or no copy waits for it.
  function automatic bit image_in_frame(int e);
    return (e == 0 ? from_a.parse_state.name() : from_b.parse_state.name()) == "IN_FRAME";
  endfunction

  function automatic void copy_left(int e, logic [63:0] word);
    if (outstanding[e].exists(word[63:56])) outstanding_sent_ns[e][word[63:56]] = $realtime;
    if (held_ack_waiting[e] && word == held_ack[e]) begin
      held_ack_waiting[e] = 0;
      if (!image_in_frame(e)) violation(e, "the held ACK left for the image outside one of its frames");
    end
  endfunction

  initial forever begin
    @(to_a.word_left);
    copy_left(0, to_a.last_word);
  end

  initial forever begin
    @(to_b.word_left);
    copy_left(1, to_b.last_word);
  end

  initial forever begin
    #(1000.0);
    for (int e = 0; e < 2; e++)
      foreach (outstanding[e][number])
        if ($realtime - outstanding_sent_ns[e][number] >= REPEAT_NS && !still_queued(e, number)) begin
          outstanding_sent_ns[e][number] = $realtime;
          outstanding_tries[e][number]++;
          if (outstanding_tries[e][number] == 40)
            violation(e, $sformatf("no ACK for word %016h after 40 tries", outstanding[e][number]));
          to_image(e, outstanding[e][number]);
        end
  end

  // SCRIPT HOOKS
  function automatic void request(int e, int profile);
    requested[e] = profile;
    send_message(e, MSG_REQUEST, {8'(profile), 32'h0});
  endfunction

  function automatic void link_down();
    radio_up = 0;
    send_message(0, MSG_LINK, 40'h00_0000_0000);
    send_message(1, MSG_LINK, 40'h00_0000_0000);
  endfunction

  function automatic void link_up();
    radio_up = 1;
    send_message(0, MSG_LINK, 40'h01_0000_0000);
    send_message(1, MSG_LINK, 40'h01_0000_0000);
  endfunction

  function automatic void stop_clock(int e, bit stopped);
    if (e == 0) to_a.clock_stopped = stopped;
    else to_b.clock_stopped = stopped;
  endfunction

  function automatic void idle_error(int e, int lane, int bit_index);
    if (e == 0) to_a.idle_flip[lane] = bit_index;
    else to_b.idle_flip[lane] = bit_index;
  endfunction

  // After a planned reset of an image the modem takes its next frame and word as a fresh start,
  // and the lane errors of the cut are excused. A frame the reset delayed moves the spacing of
  // the frames around it, so the next three spacings are not judged.
  function automatic void restart(int e);
    frame_seen[e] = 0;
    unchecked_starts[e] = 3;
    last_acted[e] = -1;
    if (e == 0) from_a.excuse();
    else from_b.excuse();
  endfunction

  function automatic int link_errors();
    return from_a.errors() + from_b.errors();
  endfunction

  function automatic string summary(int e);
    string held_copies = "";
    if (watched[e] >= 0) begin
      held_copies = $sformatf(", %0d copies of held sequence %0d, closest %0.3f us apart, at", watched_copies_ns[e].size(),
                              watched[e], closest_copies_ns[e] / 1000.0);
      foreach (watched_copies_ns[e][i]) held_copies = {held_copies, $sformatf(" %0.3f", watched_copies_ns[e][i] / 1000.0)};
      held_copies = {held_copies, " us"};
    end
    return $sformatf("modem %s: %0d frames in, %0d carried, %0d dropped, %0d switches, %0d cancels, %0d rejects, %0d words in, %0d repeats seen, profile %0d, worst start error %0.1f ns%s",
                     end_name(e), frames_in[e], frames_carried[e], frames_dropped[e], switches[e], cancels[e],
                     rejects[e], words_from_image[e], duplicates[e], radio_profile[e], worst_start_error_ns[e],
                     held_copies);
  endfunction
endmodule
