// Framer bank testbench: sixteen framed lines with planted faults against the sink model and the rules.
module tb_framer;
  import framed_line_pkg::*;
  import e1_search_pkg::*;

  localparam int CIRCUITS = 16;
  localparam int TICK_CYCLES = 200_000;        // a short "second" for the alarm second counts

  logic clk = 0, rst = 1;
  always #6.667 clk = !clk;

  // LANE CONTROLS
  logic [15:0] ds1 = '0, multiframe = '0, ones = '0;
  logic [15:0] send_ais = '0, send_zeros = '0, send_rai = '0, stop_clock = '0;
  logic [15:0] plant_valid = '0, los = '0, sending_ais = '0;
  plant_t      plant_kind [CIRCUITS];
  logic [15:0] plant_count [CIRCUITS];

  // LANE OBSERVATIONS
  logic [15:0] line_valid, line_bit, tclk, tdata;
  longint      index [CIRCUITS];
  int          frame [CIRCUITS], position [CIRCUITS];
  int          planted_framing [CIRCUITS], planted_crc [CIRCUITS], planted_ebits [CIRCUITS];
  longint      planted_at [CIRCUITS];
  logic [4:0]  sink_status [CIRCUITS];
  longint      sink_bits [CIRCUITS];
  int          sink_framing [CIRCUITS], sink_crc [CIRCUITS], sink_ebits [CIRCUITS];
  int          sink_payload [CIRCUITS], sink_moves [CIRCUITS];

  // In the ESF search run every lane comes from an imitating source instead, and lanes 0 to 11
  // carry a steady imitation of the FPS pattern at a false phase, at a position that varies by lane.
  bit imitating = 0;

  // In the E1 search runs every lane comes from the E1 search source, whose bits are also kept for
  // a reference search.
  localparam int HISTORY_BITS = 32768;
  bit           searching = 0, search_ones = 0;
  logic [15:0]  search_load = '0, search_zeros = '0;
  logic [14:0]  search_seed [CIRCUITS];
  logic [5:0]   search_spare [CIRCUITS];
  logic [15:0]  search_slot1_fixed = '0;
  logic [7:0]   search_slot1 [CIRCUITS];
  arrangement_t search_arrangement [CIRCUITS];
  logic [4:0]   search_words [CIRCUITS];
  longint       search_flip [CIRCUITS], search_anchor [CIRCUITS];
  bit           sent_history [CIRCUITS][HISTORY_BITS];

  for (genvar c = 0; c < CIRCUITS; c++) begin : lane
    localparam real PPM = (c % 4 == 3) ? 50.0 : (c % 4 == 1) ? -50.0 : (c % 4 == 2) ? 32.0 : 0.0;
    logic rclk, rdata, bit_valid, bit_value;
    logic framed_rclk, framed_rdata, framed_valid, framed_value, imitation_rclk, imitation_rdata;
    logic imitation_valid, imitation_value, search_rclk, search_rdata, search_valid, search_value;
    longint framed_index, imitation_index, search_index;

    framed_source #(.OFFSET_PPM(PPM), .SEED(c + 1)) source (
      .clk, .ds1(ds1[c]), .multiframe(multiframe[c]), .ones_payload(ones[c]),
      .send_ais(send_ais[c]), .send_zeros(send_zeros[c]), .send_rai(send_rai[c]), .stop_clock(stop_clock[c]),
      .plant_valid(plant_valid[c]), .plant_kind(plant_kind[c]), .plant_count(plant_count[c]),
      .rclk(framed_rclk), .rdata(framed_rdata), .bit_valid(framed_valid), .bit_value(framed_value),
      .index(framed_index), .frame(frame[c]), .position(position[c]),
      .planted_framing(planted_framing[c]), .planted_crc(planted_crc[c]), .planted_ebits(planted_ebits[c]),
      .planted_at(planted_at[c]));

    imitating_source #(.OFFSET_PPM(PPM), .SEED(c + 31), .IMITATION_POSITION(c < 12 ? 17 + 13 * c : 0),
                       .IMITATION_FRAME(c % 4), .IMITATION_SHIFT(c % 6)) imitation (
      .clk, .rclk(imitation_rclk), .rdata(imitation_rdata), .bit_valid(imitation_valid),
      .bit_value(imitation_value), .index(imitation_index));

    e1_search_source #(.OFFSET_PPM(PPM)) search (
      .clk, .multiframe(multiframe[c]), .ones_payload(search_ones), .send_zeros(search_zeros[c]),
      .load(search_load[c]), .seed(search_seed[c]), .spare(search_spare[c]), .slot1_fixed(search_slot1_fixed[c]),
      .slot1(search_slot1[c]), .arrangement(search_arrangement[c]),
      .words(search_words[c]), .flip_at(search_flip[c]), .rclk(search_rclk), .rdata(search_rdata),
      .bit_valid(search_valid), .bit_value(search_value), .index(search_index), .anchor(search_anchor[c]));

    assign rclk = searching ? search_rclk : imitating ? imitation_rclk : framed_rclk;
    assign rdata = searching ? search_rdata : imitating ? imitation_rdata : framed_rdata;
    assign bit_valid = searching ? search_valid : imitating ? imitation_valid : framed_valid;
    assign bit_value = searching ? search_value : imitating ? imitation_value : framed_value;
    assign index[c] = searching ? search_index : imitating ? imitation_index : framed_index;

    always @(posedge clk) if (bit_valid) sent_history[c][index[c] % HISTORY_BITS] = bit_value;

    framer_sink sink (
      .clk, .ds1(ds1[c]), .multiframe(multiframe[c]), .ones_payload(ones[c]), .tclk(rclk), .tdata(rdata),
      .status(sink_status[c]), .bits(sink_bits[c]), .framing_errors(sink_framing[c]), .crc_errors(sink_crc[c]),
      .ebit_errors(sink_ebits[c]), .payload_errors(sink_payload[c]), .moves(sink_moves[c]));

    assign line_valid[c] = bit_valid;
    assign line_bit[c] = bit_value;
    assign tclk[c] = rclk;
    assign tdata[c] = rdata;
  end

  // UNIT
  logic             second_tick = 0;
  logic [15:0][4:0] line_status, egress_status;
  logic [15:0]      alarm_change, service_fault;
  logic             count_valid, count_ready = 1;
  logic [8:0]       count_index;
  logic [15:0]      count_amount;

  framer_bank dut (
    .clk, .rst, .mode(ds1), .framing(multiframe), .line_valid, .line_bit, .los, .tclk, .tdata,
    .sending_ais, .second_tick, .line_status, .egress_status, .alarm_change, .service_fault,
    .count_valid, .count_ready, .count_index, .count_amount);

  // CHECKS
  int failures = 0, checks = 0;
  bit long_run = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    failures++;
    $display("FAIL %s (cycle %0d)", text, cycle);
  endfunction

  function automatic void check(bit good, string text);
    checks++;
    if (!good) fail(text);
  endfunction

  // Per-cycle checks build their message only when they fail.
  longint cycle_checks = 0;

  // COUNTER STREAM
  // count_ready drops in one cycle of four and for 400 cycles every 50,000, inside the bank's limit.
  // It stays high while ticks are dense, because a second closed at one visit is sent at the next
  // and a stall would merge it with the following one.
  longint counted [512];
  int     offers_lost = 0;
  int     dense_requests = 0;

  always @(posedge clk) begin
    bit lucky;
    lucky = $urandom_range(0, 3) != 0;
    cycle <= cycle + 1;
    if (count_valid && count_ready) counted[count_index] += count_amount;
    count_ready <= !rst && (dense_requests > 0 || (lucky && cycle % 50_000 >= 400));
  end

  initial foreach (counted[i]) counted[i] = 0;

  function automatic longint counter(int c, int offset);
    return counted[8 * c + offset];
  endfunction

  // SECOND TICKS
  // A tick comes every TICK_CYCLES, and every DENSE_CYCLES while a scenario asks for dense ticks, so
  // that then every visit of every monitor closes a second.
  localparam int DENSE_CYCLES = 30;
  longint ticks = 0, since_tick = 0;
  int     dense_phase = 0;

  always @(posedge clk) begin
    if (rst) since_tick <= 0;
    else since_tick <= (since_tick == TICK_CYCLES - 1) ? 0 : since_tick + 1;
    dense_phase <= (dense_requests > 0) ? (dense_phase + 1) % DENSE_CYCLES : 0;
    second_tick <= !rst && (since_tick == TICK_CYCLES - 1 || dense_phase == DENSE_CYCLES - 1);
    if (second_tick && since_tick == 0) ticks <= ticks + 1;
  end

  // ALARM SECONDS
  // Each monitor's seconds follow from the status it shows. A visit closes a second when a tick came
  // since the slot's previous visit or in its own cycle. The closed second counts when the status
  // shown since the previous close had an alarm, and the next one starts with the status shown
  // before the closing visit and the one it sets. At every visit of a slot the bench sees the status
  // that its previous visit set, so it applies each visit one visit late. The slot sequence is read
  // from the bank.
  localparam int SLOTS = 32;
  bit         tick_waiting [SLOTS], close_pending [SLOTS], initialize_pending [SLOTS], alarm_seen [SLOTS];
  bit         seconds_failed [SLOTS];
  logic [4:0] shown_before [SLOTS];
  longint     seconds_due [SLOTS], lag_since [SLOTS];
  int         cleared_at_close [SLOTS][4];    // closing visits that cleared status bit k and left no alarm

  initial foreach (tick_waiting[s]) begin
    tick_waiting[s] = 0;
    close_pending[s] = 0;
    initialize_pending[s] = 1;
    alarm_seen[s] = 0;
    seconds_failed[s] = 0;
    seconds_due[s] = 0;
    lag_since[s] = -1;
    foreach (cleared_at_close[s][k]) cleared_at_close[s][k] = 0;
  end

  function automatic logic [4:0] slot_status(int s);
    return s < CIRCUITS ? line_status[s] : egress_status[s - CIRCUITS];
  endfunction

  function automatic longint slot_seconds(int s);
    return s < CIRCUITS ? counted[8 * s + 6] : counted[8 * (s - CIRCUITS) + 7];
  endfunction

  function automatic string slot_name(int s);
    return s < CIRCUITS ? $sformatf("circuit %0d line", s) : $sformatf("circuit %0d egress", s - CIRCUITS);
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [4:0] now;
      longint     lag;
      if (rst) tick_waiting[s] = 0;
      else tick_waiting[s] |= second_tick;
      if (!rst && dut.visit == 5'(s)) begin
        now = slot_status(s);
        if (initialize_pending[s]) begin
          alarm_seen[s] = 0;
        end else if (close_pending[s]) begin
          seconds_due[s] += alarm_seen[s];
          for (int k = 0; k < 4; k++) cleared_at_close[s][k] += shown_before[s][k] && now[3:0] == 0;
          alarm_seen[s] = |shown_before[s][3:0] || |now[3:0];
        end else begin
          alarm_seen[s] |= |now[3:0];
        end
        shown_before[s] = now;
        close_pending[s] = tick_waiting[s];
        initialize_pending[s] = dut.initializing;
        tick_waiting[s] = 0;
      end

      // A due second reaches the stream within a few visits, and nothing is counted ahead of the rule.
      lag = seconds_due[s] - slot_seconds(s);
      if (lag <= 0) lag_since[s] = -1;
      else if (lag_since[s] < 0) lag_since[s] = cycle;
      if (!rst && !seconds_failed[s]) begin
        cycle_checks++;
        if (lag < 0 || (lag > 0 && cycle - lag_since[s] > 3000)) begin
          seconds_failed[s] = 1;
          fail($sformatf("%s: %0d alarm seconds counted, the status gives %0d", slot_name(s), slot_seconds(s),
                         seconds_due[s]));
        end
      end
    end
  end

  // STATUS EDGES
  // Each change is stamped with the lane's bit index. The unit shows a change 5 to 36 cycles after
  // the bit that decides it, so its stamp is that bit's index or the next.
  longint line_at [CIRCUITS][5], egress_at [CIRCUITS][5], sink_at [CIRCUITS][5];
  logic [4:0] line_last [CIRCUITS], egress_last [CIRCUITS], sink_last [CIRCUITS];
  int     faults [CIRCUITS], changes [CIRCUITS];
  bit     armed [CIRCUITS];
  logic [15:0] ais_last = '0, mode_last = '0, framing_last = '0;
  int     trace = -1;

  initial void'($value$plusargs("trace=%d", trace));

  initial foreach (faults[c]) begin
    faults[c] = 0;
    changes[c] = 0;
    armed[c] = 0;
  end

  // A service fault is due in the cycle an armed egress monitor shows a newly declared LOS, loss of
  // frame, AIS or RAI while sending_ais is low. The monitor is armed from its first alignment after
  // reset or after a restart, which sending_ais falling or a new mode or framing gives.
  always @(posedge clk) begin
    for (int c = 0; c < CIRCUITS; c++) begin
      logic [4:0] rising;
      bit due;
      for (int k = 0; k < 5; k++) begin
        if (line_status[c][k] != line_last[c][k]) line_at[c][k] = index[c];
        if (egress_status[c][k] != egress_last[c][k]) egress_at[c][k] = index[c];
        if (sink_status[c][k] != sink_last[c][k]) sink_at[c][k] = index[c];
      end
      if (c == trace && (line_status[c] != line_last[c] || egress_status[c] != egress_last[c] || sink_status[c] != sink_last[c]))
        $display("trace circuit %0d bit %0d cycle %0d: line %b egress %b sink %b", c, index[c], cycle, line_status[c],
                 egress_status[c], sink_status[c]);
      rising = egress_status[c] & ~egress_last[c];
      due = armed[c] && !sending_ais[c] && |rising[3:0];
      if (!rst) begin
        cycle_checks += 2;
        if (alarm_change[c] != (line_status[c] != line_last[c] || egress_status[c] != egress_last[c]))
          fail($sformatf("circuit %0d: alarm_change %b, line status %b to %b, egress %b to %b", c, alarm_change[c],
                         line_last[c], line_status[c], egress_last[c], egress_status[c]));
        if (service_fault[c] != due)
          fail($sformatf("circuit %0d: service_fault %b, egress status %b to %b, sending AIS %b, armed %b", c,
                         service_fault[c], egress_last[c], egress_status[c], sending_ais[c], armed[c]));
        faults[c] += service_fault[c];
        changes[c] += alarm_change[c];
      end
      if ((ais_last[c] && !sending_ais[c]) || ds1[c] != mode_last[c] || multiframe[c] != framing_last[c]) armed[c] = 0;
      else if (egress_last[c][1] && !egress_status[c][1]) armed[c] = 1;
      line_last[c] = line_status[c];
      egress_last[c] = egress_status[c];
      sink_last[c] = sink_status[c];
    end
    ais_last <= sending_ais;
    mode_last <= ds1;
    framing_last <= multiframe;
  end

  // An unknown status or event output fails at once.
  always @(posedge clk) if (!rst && $isunknown({line_status, egress_status, alarm_change, service_fault, count_valid}))
    fail("unknown status or event output");

  // SCENARIO HELPERS
  task automatic wait_bits(int c, longint count);
    longint target = index[c] + count;
    while (index[c] < target) @(posedge clk);
  endtask

  // The next bit to be generated is position 0 of frame 0, so controls set now act from that frame.
  task automatic wait_multiframe(int c);
    do @(posedge clk); while (!(position[c] == multiframe_length(c) - 1 && frame[c] == frames_of(c) - 1));
  endtask

  function automatic int multiframe_length(int c);
    return frame_bits(ds1[c]);
  endfunction

  function automatic int frames_of(int c);
    return multiframe_frames(ds1[c], multiframe[c]);
  endfunction

  task automatic plant(int c, plant_t kind, int count);
    @(posedge clk);
    plant_kind[c] = kind;
    plant_count[c] = 16'(count);
    plant_valid[c] = 1;
    @(posedge clk);
    plant_valid[c] = 0;
  endtask

  // Waits up to LIMIT bits for status bit K of the line and egress monitors and of the sink to read
  // VALUE, and checks that the unit's stamps minus the sink's fall in [LOW, HIGH] bits. [0, 1] is
  // the same bit or the next. With LINE_ONLY the egress monitor and the sink are not waited for.
  // Returns the line monitor's stamp.
  task automatic expect_status(int c, int k, bit value, longint limit, longint low, longint high, string what,
                               output longint at, input bit line_only = 0);
    longint start = index[c];
    string  name = $sformatf("circuit %0d %s", c, what);
    at = -1;
    while (index[c] - start < limit && !(line_status[c][k] == value
           && (line_only || (egress_status[c][k] == value && sink_status[c][k] == value)))) @(posedge clk);
    repeat (80) @(posedge clk);
    checks++;
    if (line_status[c][k] != value || (!line_only && (egress_status[c][k] != value || sink_status[c][k] != value))) begin
      fail($sformatf("%s: status bit %0d not %0d within %0d bits (line %b, egress %b, sink %b)", name, k, value,
                     limit, line_status[c], egress_status[c], sink_status[c]));
      return;
    end
    at = line_at[c][k];
    if (!line_only)
      check(line_at[c][k] - sink_at[c][k] inside {[low:high]} && egress_at[c][k] - sink_at[c][k] inside {[low:high]},
            $sformatf("%s: line monitor at bit %0d, egress at %0d, sink at %0d, allowed %0d to %0d", name,
                      line_at[c][k], egress_at[c][k], sink_at[c][k], low, high));
    $display("circuit %0d %s: bit %0d, egress %0d (sink %0d)", c, what, line_at[c][k], egress_at[c][k], sink_at[c][k]);
  endtask

  // A stamp against a time computed from the rules, the deciding bit or the next.
  function automatic void expect_at(int c, string what, longint at, longint expected);
    check(at - expected inside {[0:1]}, $sformatf("circuit %0d %s at bit %0d, the rules give %0d", c, what, at, expected));
  endfunction

  // E1 alignment on a random payload can come after the sink's, whose search looks back over bits
  // from before a restart. Acquisition of a DS1 lane ends once both monitors have stayed aligned for
  // eight multiframes, and an alignment lost again in that time is a false one, which fails at the end.
  int false_alignments [CIRCUITS];

  // Reframe times from the start of a search, in line bits: FAS, NFAS and FAS of the first true FAS
  // word (E1), 24 F bits (SF), and 12 FPS bits with the two CRC-6 checks that confirm them (ESF),
  // plus one multiframe for false candidates in confirmation. A steady imitation of the FPS pattern
  // can hold the search once for its own confirmation.
  localparam longint E1_REFRAME = 1030;
  localparam longint SF_REFRAME = 4632;
  localparam longint ESF_REFRAME = 31_266;
  localparam longint ESF_IMITATED_REFRAME = 44_776;

  function automatic longint reframe_bits(int c);
    if (!ds1[c]) return E1_REFRAME;
    if (!multiframe[c]) return SF_REFRAME;
    return imitating && c < 12 ? ESF_IMITATED_REFRAME : ESF_REFRAME;
  endfunction

  task automatic acquire(int c, longint limit, string what);
    longint at, fa, start = index[c];
    if (!ds1[c]) begin
      expect_status(c, 1, 0, limit, 0, ones[c] ? 1 : 4096, {what, " frame alignment"}, fa);
      if (multiframe[c])
        expect_status(c, 4, 1, 64 * 256, 0, line_at[c][1] - sink_at[c][1] + (line_at[c][1] - sink_at[c][1] > 1 ? 4096 : 1),
                      {what, " multiframe alignment"}, at);
      if (multiframe[c])
        check((at - fa) / 256 inside {[27:41]}, $sformatf("circuit %0d %s: multiframe aligned %0d frames after the frame",
              c, what, (at - fa) / 256));
      return;
    end
    forever begin
      longint quiet;
      expect_status(c, 1, 0, limit - (index[c] - start), -limit, limit, {what, " frame alignment"}, at);
      if (at < 0) return;
      quiet = index[c];
      while (index[c] - quiet < 8 * 4632 && !line_status[c][1] && !egress_status[c][1]) @(posedge clk);
      if (!line_status[c][1] && !egress_status[c][1]) return;
      false_alignments[c]++;
      $display("circuit %0d %s: alignment lost again at bit %0d", c, what, index[c]);
      if (index[c] - start > limit) begin
        fail($sformatf("circuit %0d %s: no lasting alignment within %0d bits", c, what, limit));
        return;
      end
    end
  endtask

  bit ds1_started = 0;

  initial begin
    foreach (false_alignments[c]) false_alignments[c] = 0;
    @(negedge rst);
    while (!ds1_started) begin
      @(posedge clk);
      ds1_started = 1;
      for (int c = 0; c < CIRCUITS; c++) if (ds1[c] && (line_status[c][1] || egress_status[c][1])) ds1_started = 0;
    end
    $display("every DS1 monitor aligned by cycle %0d", cycle);
  end

  // The lane has been aligned and clean since MARK: no alarm, error count or sink error.
  longint mark_counts [CIRCUITS][8];
  int     mark_sink [CIRCUITS][5];

  task automatic mark(int c);
    for (int k = 3; k < 8; k++) mark_counts[c][k] = counter(c, k);
    mark_sink[c][0] = sink_framing[c];
    mark_sink[c][1] = sink_crc[c];
    mark_sink[c][2] = sink_ebits[c];
    mark_sink[c][3] = sink_payload[c];
    mark_sink[c][4] = sink_moves[c];
  endtask

  task automatic expect_clean(int c, longint bits, string what);
    longint start;
    bit     alarm = 0;
    longint tick_seen = ticks;
    while (ticks == tick_seen) @(posedge clk);
    repeat (1000) @(posedge clk);
    mark(c);
    start = index[c];
    while (index[c] - start < bits) begin
      @(posedge clk);
      alarm |= (|line_status[c][3:0]) | (|egress_status[c][3:0]) | (|sink_status[c][3:0]);
      alarm |= (!ds1[c] && multiframe[c]) && !(line_status[c][4] && egress_status[c][4]);
    end
    repeat (2000) @(posedge clk);
    check(!alarm, $sformatf("circuit %0d %s: an alarm was shown on a clean line", c, what));
    for (int k = 3; k < 8; k++)
      check(counter(c, k) == mark_counts[c][k], $sformatf("circuit %0d %s: counter %0d moved by %0d on a clean line",
            c, what, k, counter(c, k) - mark_counts[c][k]));
    check(sink_framing[c] == mark_sink[c][0] && sink_crc[c] == mark_sink[c][1] && sink_ebits[c] == mark_sink[c][2]
          && sink_payload[c] == mark_sink[c][3] && sink_moves[c] == mark_sink[c][4],
          $sformatf("circuit %0d %s: the sink counted errors on a clean line", c, what));
  endtask

  // Counter against the planted count and the sink, after the bank has had time to send it.
  task automatic expect_count(int c, int offset, longint expected, string what);
    repeat (3000) @(posedge clk);
    check(counter(c, offset) - mark_counts[c][offset] == expected,
          $sformatf("circuit %0d %s: counter %0d moved by %0d, expected %0d", c, what, offset,
                    counter(c, offset) - mark_counts[c][offset], expected));
  endtask

  `include "framer_scenarios.svh"
  `include "e1_search_scenarios.svh"

  task automatic finish_run();
    repeat (5000) @(posedge clk);
    final_checks();
    $display("summary: %0d checks, %0d failures, %0d ticks, %0d cycles", checks, failures, ticks, cycle);
    if (failures == 0) $display("PASS tb_framer");
    $finish;
  endtask

  initial begin
    repeat (100) @(posedge clk);
    repeat (long_run || hunt == "crc_loss" ? 200_000_000 : 40_000_000) @(posedge clk);
    fail("scenarios did not finish in time");
    finish_run();
  end

  // RUN
  initial begin
    foreach (plant_kind[c]) begin
      plant_kind[c] = PLANT_FRAMING;
      plant_count[c] = 0;
    end
    if ($test$plusargs("long")) long_run = 1;
    configure();
    repeat (20) @(posedge clk);
    rst = 0;
    run_scenarios();
    finish_run();
  end

endmodule
