// Repeated E1 frame searches of every monitor at random starts, checked against the source's frame.

module tb_e1_search;
  import framer_pkg::*;

  localparam int CIRCUITS = 16;
  localparam int SLOTS = 32;
  localparam longint REFRAME = 1030;
  localparam int HISTORY_BITS = 32768;

  logic clk = 0, rst = 1;
  always #6.667 clk = !clk;

  // CONTENT
  // +si=0|1|2 (2 the CRC-4 multiframe), +a=, +sa= (Sa4 to Sa8, binary), +sa4_data, +framing=1,
  // +imitations (FAS-like payload words ahead of the first true word), +late_start (the search
  // starts within the last bits of a FAS word), +random_payload (instead of the PRBS), +slot1= (time
  // slot 1 of every frame, binary, bit 1 first), +steady (the content keeps a second phase clean, so
  // some search must end at the search limit), +searches= per monitor
  int         si = 1, searches = 24;
  logic       a = 0, framing_bit = 0;
  logic [4:0] sa = 5'b11111;
  logic [7:0] slot1 = '0;
  bit         sa4_data = 0, imitations = 0, late_start = 0, random_payload = 0, slot1_fixed = 0, steady = 0;

  initial begin
    int value;
    if ($value$plusargs("si=%d", value)) si = value;
    if ($value$plusargs("a=%d", value)) a = 1'(value);
    if ($value$plusargs("sa=%b", value)) sa = 5'(value);
    if ($value$plusargs("framing=%d", value)) framing_bit = 1'(value);
    if ($value$plusargs("searches=%d", value)) searches = value;
    if ($value$plusargs("slot1=%b", value)) begin
      slot1 = 8'(value);
      slot1_fixed = 1;
    end
    steady = $test$plusargs("steady");
    sa4_data = $test$plusargs("sa4_data");
    imitations = $test$plusargs("imitations");
    late_start = $test$plusargs("late_start");
    random_payload = $test$plusargs("random_payload");
  end

  // LINES
  // Each lane sends the frame from its own random double-frame position with a PRBS payload, one
  // bit every 36 to 38 cycles. The bench can overwrite payload bits that are not yet sent.
  localparam logic [5:0] MFAS = 6'b001011;

  logic [15:0] line_valid, line_bit, tclk, tdata, los = '0, sending_ais = '0;
  longint      index [CIRCUITS];
  longint      offered [CIRCUITS];
  int          first_bits [CIRCUITS];
  logic [14:0] prbs [CIRCUITS];
  bit          forced [CIRCUITS][longint];
  bit          sent_history [CIRCUITS][HISTORY_BITS];

  initial for (int c = 0; c < CIRCUITS; c++) begin
    first_bits[c] = $urandom_range(0, 4095);
    prbs[c] = 15'($urandom) | 15'd1;
  end

  function automatic int double_position(int c, longint bit_index);
    return int'((longint'(first_bits[c]) + bit_index) % 512);
  endfunction

  function automatic logic framed_bit(int c, longint bit_index);
    int   position = int'((longint'(first_bits[c]) + bit_index) % 256);
    int   frame = int'(((longint'(first_bits[c]) + bit_index) / 256) % 16);
    logic payload;
    prbs[c] = {prbs[c][13:0], prbs[c][14] ^ prbs[c][13]};
    payload = random_payload ? 1'($urandom) : prbs[c][0];
    if (slot1_fixed && position > 7 && position < 16) return slot1[15 - position];
    if (position > 7) return forced[c].exists(bit_index) ? forced[c][bit_index] : payload;
    if (frame % 2 == 0) return position == 0 ? (si == 2 ? payload : 1'(si)) : FAS_WORD[7 - position];
    case (position)
      0: return si != 2 ? 1'(si) : frame < 12 ? MFAS[5 - frame / 2] : 1'b1;
      1: return 1'b1;
      2: return a;
      3: return sa4_data ? payload : sa[4];
      default: return sa[7 - position];
    endcase
  endfunction

  for (genvar c = 0; c < CIRCUITS; c++) begin : lane
    localparam int PERIOD = 36 + c % 3;
    int     count = c;
    longint bit_index = -1;
    logic   rclk = 0, rdata = 1, bit_valid = 0, bit_value = 1;

    always @(posedge clk) begin
      bit_valid <= 1'b0;
      count <= count == PERIOD - 1 ? 0 : count + 1;
      if (count == 0) begin
        logic value;
        value = framed_bit(c, bit_index + 1);
        sent_history[c][(bit_index + 1) % HISTORY_BITS] = value;
        rdata <= value;
        bit_index <= bit_index + 1;
        rclk <= 1'b0;
      end
      if (count == PERIOD / 2) begin
        rclk <= 1'b1;
        bit_valid <= 1'b1;
        bit_value <= rdata;
      end

      // the bit that the bank takes at this offer
      if (bit_valid) offered[c] <= bit_index;
    end

    assign line_valid[c] = bit_valid;
    assign line_bit[c] = bit_value;
    assign tclk[c] = rclk;
    assign tdata[c] = rdata;
    assign index[c] = bit_index;
  end

  // UNIT
  logic [15:0][4:0] line_status, egress_status;
  logic [15:0]      alarm_change, service_fault;
  logic             count_valid;
  logic [8:0]       count_index;
  logic [15:0]      count_amount;

  framer_bank dut (
    .clk, .rst, .mode('0), .framing({16{framing_bit}}), .line_valid, .line_bit, .los, .tclk, .tdata,
    .sending_ais, .second_tick(1'b0), .line_status, .egress_status, .alarm_change, .service_fault,
    .count_valid, .count_ready(1'b1), .count_index, .count_amount);

  // CHECKS
  int failures = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("FAIL %s (cycle %0d)", text, cycle);
  endfunction

  // G.706 over every phase on the sent bits. The true FAS word ends where the double-frame position
  // is 7.
  `include "e1_reference.svh"

  function automatic int true_phase(int c);
    return ((7 - first_bits[c]) % 512 + 512) % 512;
  endfunction

  // SEARCH RECORDS
  // The bank's own pipeline names the bit of each visit: the slot is read in the cycle where the
  // visit counter equals it, and its update follows two cycles later.
  longint read_bit [SLOTS], update_bit [SLOTS], first_bit [SLOTS];
  bit     searching [SLOTS], restarted [SLOTS], other_phase [SLOTS];
  int     false_count = 0, mistimed_count = 0, beyond_count = 0, total = 0, faults = 0;
  int     limit_true = 0, limit_other = 0, imitation_faults = 0;
  longint worst = 0, sum = 0, histogram [8];

  initial foreach (searching[s]) begin
    searching[s] = 0;
    restarted[s] = 0;
    other_phase[s] = 0;
    first_bit[s] = -1;
  end
  initial foreach (histogram[i]) histogram[i] = 0;

  always @(posedge clk) begin
    int s;
    if (!rst) begin
      s = int'(dut.visit);
      read_bit[s] <= offered[s % CIRCUITS];
      s = int'(dut.read_slot);
      update_bit[s] <= read_bit[s];
    end
  end

  always @(posedge clk) if (!rst) begin
    int s, c, expected, shown, phase;
    string owner;
    longint bits;
    monitor_t current, updated;
    prediction_t due;
    s = int'(dut.slot);
    c = s % CIRCUITS;
    current = dut.state;
    updated = dut.next_state;
    if (dut.restart || dut.ingress_los) begin
      restarted[s] = 1;
      first_bit[s] = -1;
      other_phase[s] = 0;
    end else if (dut.bit_valid && dut.facts.active && current.align != ALIGNED && restarted[s] && first_bit[s] < 0) begin
      first_bit[s] = update_bit[s];
    end
    if (dut.bit_valid && current.align != ALIGNED && updated.align == ALIGNED && searching[s] && first_bit[s] >= 0) begin
      bits = update_bit[s] - first_bit[s] + 1;
      shown = int'(updated.frame[0]) * 256 + int'(updated.position);
      searching[s] = 0;
      restarted[s] = 0;
      total++;
      sum += bits;
      histogram[bits > 1030 ? 7 : bits / 150 > 6 ? 6 : int'(bits / 150)]++;
      if (bits > worst) worst = bits;
      beyond_count += bits > REFRAME;

      // Alignment is due where G.706 over every phase leaves the true phase alone, or at the search
      // limit, on the phase that the limit takes.
      due = predict(c, first_bit[s], true_phase(c), update_bit[s]);
      phase = due.due >= 0 ? due.taken : true_phase(c);
      expected = int'(((update_bit[s] + 1 - phase + 7) % 512 + 512) % 512);
      if (due.due == update_bit[s] && due.limit) begin
        limit_true += phase == true_phase(c);
        limit_other += phase != true_phase(c);
      end
      owner = phase == true_phase(c) ? "the frame" : "the phase taken at the limit";
      if (shown != expected) begin
        false_count++;
        fail($sformatf("%s %0d: aligned on another phase than G.706 over every phase takes, at bit %0d of its search (next bit at %0d, %s has it at %0d)",
                       s < CIRCUITS ? "line" : "egress", c, bits, shown, owner, expected));
      end else if (bits >= HISTORY_BITS - 8) begin
        mistimed_count++;
        fail($sformatf("%s %0d: aligned at bit %0d of its search, beyond the history", s < CIRCUITS ? "line" : "egress", c, bits));
      end else if (due.due < 0) begin
        mistimed_count++;
        fail($sformatf("%s %0d: aligned at bit %0d of its search, before G.706 over every phase allows it (%0d other phases still clean)",
                       s < CIRCUITS ? "line" : "egress", c, bits, due.open));
      end else if (due.due != update_bit[s]) begin
        mistimed_count++;
        fail($sformatf("%s %0d: aligned at bit %0d of its search, G.706 over every phase gives bit %0d",
                       s < CIRCUITS ? "line" : "egress", c, bits, due.due - first_bit[s] + 1));
      end else begin
        other_phase[s] = phase != true_phase(c);
      end
    end
  end

  // RAI is an alarm, so a line with A at 1 raises a service fault once its egress monitor is armed.
  // An egress monitor that the search limit put on another phase reads RAI where that phase has its
  // A bit, so its service faults are counted apart.
  always @(posedge clk) if (!rst && !a) foreach (service_fault[c]) if (service_fault[c]) begin
    if (other_phase[c + CIRCUITS]) begin
      imitation_faults++;
    end else begin
      faults++;
      fail($sformatf("egress %0d: service fault on a clean line", c));
    end
  end

  // SCENARIO
  // Each monitor restarts at a random bit of the frame: the line monitor by a pulse of ingress LOS,
  // the egress monitor by a pulse of sending_ais. With +imitations, FAS-like words are written into
  // the payload between the start and the first true FAS word, at most 21 bits apart. Each has its
  // NFAS bit 2 at 1, so it stays a candidate for a whole double frame, and its second FAS word is
  // broken, so that it cannot match by chance. Bits that an earlier start forced are left alone,
  // because the line and egress monitors of a lane share its stream.
  int planted = 0, crowded = 0;

  task automatic plant_imitations(int c, longint start);
    longint true_end = start + 7;
    longint word_end;
    int     words = 0;
    while (double_position(c, true_end) != 7) true_end++;
    word_end = true_end - 9;
    while (word_end - 6 >= start) begin
      bit placed = 1;
      for (int i = 0; i < 7; i++)
        if (double_position(c, word_end - i) % 256 <= 7 || forced[c].exists(word_end - i)) placed = 0;
      if (double_position(c, word_end + 250) % 256 <= 7 || forced[c].exists(word_end + 250)) placed = 0;
      if (forced[c].exists(word_end + 512)) placed = 0;
      if (placed) begin
        for (int i = 0; i < 7; i++) forced[c][word_end - i] = FAS_WORD[i];
        forced[c][word_end + 250] = 1'b1;
        forced[c][word_end + 512] = 1'b0;
        words++;
        word_end -= 9 + $urandom_range(0, 12);
      end else begin
        word_end--;
      end
    end
    planted += words;
    crowded += words >= 8;
  endtask

  // With +imitations both monitors of a lane start together, as after a link return, so that one
  // start plants the words that both see.
  task automatic monitor_runs(int s);
    int c = s % CIRCUITS;
    bit both = imitations;
    repeat ($urandom_range(100, 40_000)) @(posedge clk);
    for (int n = 0; n < searches; n++) begin
      longint hold = index[c];
      if (s < CIRCUITS || both) los[c] = 1'b1;
      if (s >= CIRCUITS || both) sending_ais[c] = 1'b1;
      repeat ($urandom_range(40, 200)) @(posedge clk);
      if (late_start) begin
        int last = 4 + $urandom_range(0, 4);
        while (double_position(c, index[c]) != last) @(posedge clk);
      end
      if (imitations) plant_imitations(c, index[c] + 3);
      searching[s] = 1;
      if (both) searching[s + CIRCUITS] = 1;
      if (s < CIRCUITS || both) los[c] = 1'b0;
      if (s >= CIRCUITS || both) sending_ais[c] = 1'b0;
      while ((searching[s] || (both && searching[s + CIRCUITS])) && index[c] - hold < 20_000) @(posedge clk);
      for (int m = s; m <= (both ? s + CIRCUITS : s); m += CIRCUITS)
        if (searching[m]) begin
          fail($sformatf("%s %0d: no alignment within 20,000 bits", m < CIRCUITS ? "line" : "egress", c));
          searching[m] = 0;
        end

      // hold the alignment for a random time, so that the next start falls anywhere
      hold = index[c] + 1024 + $urandom_range(0, 1535);
      while (index[c] < hold) @(posedge clk);
    end
  endtask

  initial begin
    repeat (20) @(posedge clk);
    rst = 0;
    repeat (100) @(posedge clk);
    for (int s = 0; s < (imitations ? CIRCUITS : SLOTS); s++) begin
      automatic int slot = s;
      fork monitor_runs(slot); join_none
    end
    wait fork;
    repeat (2000) @(posedge clk);
    $display("summary: %0d searches, %0d on another phase and %0d at another bit than G.706 over every phase gives, %0d after bit %0d, %0d at the search limit (%0d on the true phase, %0d on another), %0d service faults, %0d on another phase taken at the limit, worst %0d bits, mean %0d bits",
             total, false_count, mistimed_count, beyond_count, REFRAME, limit_true + limit_other, limit_true,
             limit_other, faults, imitation_faults, worst, total > 0 ? sum / total : 0);
    $display("histogram of alignment bits: %0d below 150, %0d, %0d, %0d, %0d, %0d, %0d from 900 to 1030, %0d beyond",
             histogram[0], histogram[1], histogram[2], histogram[3], histogram[4], histogram[5], histogram[6],
             histogram[7]);
    if (imitations)
      $display("imitations: %0d FAS-like words planted, %0d starts with eight or more before the first true word",
               planted, crowded);
    if (total != SLOTS * searches) fail($sformatf("%0d searches finished of %0d", total, SLOTS * searches));
    if (steady && limit_true + limit_other == 0) fail("no search met a steady imitation");
    if (failures == 0) $display("PASS tb_e1_search");
    $finish;
  end

endmodule
