// E1 SEARCH CASES
string bad = "";

initial void'($value$plusargs("bad=%s", bad));

localparam longint TRUE_WORD = 2 * 256 + 7;          // from the anchor
localparam longint TRUE_ALIGNMENT = 4 * 256 + 7;
localparam longint IMITATION_PASS = 3 * 256 + 4;      // where G.706 alone takes the imitation
localparam longint RAI_AFTER = 7 * 256 + 2 - 7;        // fourth NFAS word after the alignment
localparam int     CHECKED_AT_ONCE = 8;               // candidates of the current search
localparam longint LIMIT_JUDGED = 18_000;             // past the last start and its 16,384th bit

typedef struct {
  arrangement_t arrangement;
  int           words;
  longint       line_offset;      // search starts, from the anchor
  longint       egress_offset;
  logic [14:0]  seed;
  logic [5:0]   spare;
  bit           slot1_fixed;
  logic [7:0]   slot1;
  longint       watch;            // bits watched after the true alignment
  longint       judged_by;        // from the anchor, a search not aligned by then fails
} episode_t;

// Sa4 to Sa8 of e1_spare_bits. With A = 0 the first three give a word from NFAS bit 4 or 5 into
// time slot 1 that reads 0011011 when two or three payload bits fit, and whose NFAS bit 2 is a 1 of
// the true FAS word. The last two give one from Sa7 on five payload bits.
localparam logic [4:0] SPARE_WORDS [5] = '{5'b00110, 5'b00011, 5'b10011, 5'b11100, 5'b00000};

// Time slot 1 and Sa4 to Sa8 of e1_steady. With A = 0 the first two give a word that reads 0011011 in
// every double frame: NFAS bits 4 to 8 and time slot 1 bits 1 and 2, or NFAS bits 7 and 8 and time
// slot 1 bits 1 to 5. Its NFAS bit 2 and its A bit are 1s of the true FAS word. The third imitates
// nothing.
localparam logic [7:0] STEADY_SLOT1 [3] = '{8'b11111111, 8'b11011000, 8'b11111111};
localparam logic [4:0] STEADY_SPARE [3] = '{5'b00110, 5'b00000, 5'b11111};

// Directed starts lie between the true FAS word of frame 0 and the first placed bit
localparam longint IMITATION_STARTS [5] = '{4, 64, 128, 192, 250};
localparam longint CROWD_STARTS [4] = '{4, 10, 16, 22};

// SEARCH STATUS
// Every status change of every slot, with the cycle and the lane's bit index, as the stamps above.
typedef struct {
  longint     cycle;
  longint     at;
  logic [4:0] status;
} change_t;

change_t    search_changes [SLOTS][$];
logic [4:0] search_last [SLOTS];

always @(posedge clk)
  for (int s = 0; s < SLOTS; s++) begin
    logic [4:0] now;
    now = slot_status(s);
    if (searching && !rst && now != search_last[s]) search_changes[s].push_back('{cycle, index[s % CIRCUITS], now});
    search_last[s] = now;
  end

// SEARCH BITS
// The bank takes a bit that arrived before a slot's visit at that visit and decides it two cycles
// later, so the bench carries each slot's bit index through the same stages. This gives the first bit
// of every search, the bit at which it declared alignment and the position it then gave the next bit.
// A search starts after reset, a restart, ingress LOS, LOS by zeros or a loss of frame.
longint arrived_at [SLOTS], visit_at [SLOTS];
longint search_first [SLOTS], search_aligned [SLOTS];
int     search_taken [SLOTS];              // double-frame position of the bit after the aligning one

initial foreach (search_first[s]) begin
  search_first[s] = -1;
  search_aligned[s] = -1;
  search_taken[s] = -1;
end

always @(posedge clk) if (!rst) begin
  for (int s = 0; s < SLOTS; s++) if (dut.arrived[s]) arrived_at[s] <= index[s % CIRCUITS];
  visit_at[dut.visit] <= arrived_at[dut.visit];
end

always @(posedge clk) if (!rst) begin
  int s;
  s = int'(dut.slot);
  if (dut.initialize || dut.restart || dut.ingress_los || dut.state.zero_los ||
      (dut.bit_valid && dut.state.align == framer_pkg::ALIGNED && dut.next_state.align != framer_pkg::ALIGNED)) begin
    search_first[s] = -1;
    search_aligned[s] = -1;
  end else if (dut.bit_valid && dut.state.align != framer_pkg::ALIGNED) begin
    if (dut.facts.active && search_first[s] < 0) search_first[s] = visit_at[s];
    if (dut.next_state.align == framer_pkg::ALIGNED && search_aligned[s] < 0) begin
      search_aligned[s] = visit_at[s];
      search_taken[s] = int'(dut.next_state.frame[0]) * 256 + int'(dut.next_state.position);
    end
  end
end

initial foreach (search_flip[c]) begin
  search_flip[c] = -1;
  search_seed[c] = 15'h7FFF;
  search_spare[c] = 6'b011111;
  search_slot1[c] = '0;
  search_arrangement[c] = ARRANGE_NONE;
  search_words[c] = '0;
end

// REFERENCE SEARCH
// G.706 on the sent bits with every candidate checked and no limit on their number.
`include "e1_reference.svh"

// The candidate whose FAS word ends at T has every FAS word and every NFAS bit 2 right up to LAST
function automatic bit consistent(int c, longint t, longint last);
  for (longint u = t; u <= last; u += 512)
    if (!sent_fas(c, u)) return 0;
  for (longint u = t + 250; u <= last; u += 512)
    if (!sent_history[c][u % HISTORY_BITS]) return 0;
  return 1;
endfunction

typedef struct {
  longint passes [$];             // other candidates that pass FAS, NFAS bit 2 and FAS first
  int     ambiguous;              // of them, those still right at the true alignment
  int     in_check;               // candidates in check when the true word ends
  bit     true_word;              // the true word passes its own checks
} reference_t;

// Candidates whose words lie wholly after the monitor's first bit, which is the start or the next
function automatic reference_t reference_search(int c, longint start, longint anchor);
  reference_t r;
  longint     word = anchor + TRUE_WORD, alignment = anchor + TRUE_ALIGNMENT;
  r.ambiguous = 0;
  r.in_check = 0;
  r.true_word = consistent(c, word, alignment);
  for (longint t = start + 7; t < word; t++)
    if (sent_fas(c, t)) begin
      if (t + 250 >= word || sent_history[c][(t + 250) % HISTORY_BITS]) r.in_check++;
      if (consistent(c, t, t + 512)) begin
        r.passes.push_back(t + 512);
        if (consistent(c, t, alignment)) r.ambiguous++;
      end
    end
  return r;
endfunction

// The first alignment of slot S since its search started, against the rule above, with OFFSET added
// to the bit and the phase the bench expects. Returns the failure, or "" when the monitor aligned at
// the due bit on the due phase, which is the true phase unless the search limit took another. The
// slot's lane must have sent the bit after the alignment.
prediction_t judged [SLOTS];
longint      judged_bits [SLOTS];     // bits of the search to its alignment

function automatic string alignment_fault(int s, int true_phase, longint offset);
  int          c = s % CIRCUITS;
  longint      first = search_first[s], aligned = search_aligned[s];
  int          expected, phase;
  string       fault = "", state, sender;
  prediction_t p;
  if (first < 0 || aligned < 0) return "the bench saw no search start and alignment in the bank's visits";
  if (index[c] - first >= HISTORY_BITS - 8 || index[c] <= aligned)
    return $sformatf("search from bit %0d to %0d judged at bit %0d, outside the history", first, aligned, index[c]);
  p = predict(c, first, true_phase, aligned);
  judged[s] = p;
  judged_bits[s] = aligned - first + 1;

  // phase
  phase = p.due >= 0 ? p.taken : true_phase;
  sender = phase == true_phase ? "the line sends" : "the phase taken at the search limit has";
  expected = int'(((aligned + 1 - phase + 7 - offset) % 512 + 512) % 512);
  if (search_taken[s] != expected)
    fault = $sformatf("aligned on another phase, taking the bit after bit %0d of its search as frame %0d position %0d, which %s as frame %0d position %0d; ",
                      aligned - first + 1, search_taken[s] / 256, search_taken[s] % 256, sender, expected / 256,
                      expected % 256);

  // bit
  state = "has passed FAS, NFAS and FAS";
  if (p.completed < 0) state = "has not passed FAS, NFAS and FAS";
  if (!p.true_clean)
    fault = {fault, $sformatf("aligned at bit %0d of its search, and the true phase failed a check before it", aligned - first + 1)};
  else if (p.due < 0)
    fault = {fault, $sformatf("aligned at bit %0d of its search, before G.706 over every phase allows it, where the true phase %s with other phases still clean (%0d, one ending its FAS word at position %0d of the double frame)",
                              aligned - first + 1, state, p.open, last_clean(c, first, true_phase, aligned))};
  else if (aligned != p.due + offset)
    fault = {fault, $sformatf("aligned at bit %0d of its search, G.706 over every phase gives bit %0d (the true phase passed at bit %0d with other phases still clean (%0d), the last of them ending its FAS word at position %0d of the double frame)",
                              aligned - first + 1, p.due + offset - first + 1, p.completed - first + 1, p.waiting,
                              (p.last_phase - true_phase + 7 + 512) % 512)};
  else if (fault != "")
    fault = {fault, "at the due bit"};
  return fault;
endfunction

// EPISODE
function automatic logic [4:0] monitor_status(int c, int m);
  return m == 0 ? line_status[c] : egress_status[c];
endfunction

function automatic string place(longint at, longint anchor);
  return $sformatf("bit %0d, frame %0d position %0d", at - anchor, (at - anchor) / 256, (at - anchor) % 256);
endfunction

// Run statistics
int search_count = 0, imitations_first = 0, ambiguous_searches = 0, crowded_searches = 0, rai_searches = 0;
int judged_count = 0, beyond_searches = 0, limit_true = 0, limit_other = 0;
longint slowest [2] = '{0, 0}, bits_sum = 0;

// Bits are counted from the anchor, position 0 of frame 0. Both starts fall in frame 0 or 1, so the
// first whole FAS word after either is the one of frame 2 and the true phase passes FAS, NFAS and FAS
// at position 7 of frame 4.
task automatic e1_episode(int c, episode_t e, string what);
  longint     anchor, expected, finish, start [2], drop_cycle [2], counts_before [8];
  bit         started [2] = '{0, 0}, analysed = 0, judged_now [2] = '{0, 0}, scored [2] = '{0, 0};
  longint     decided [2] = '{-1, -1};
  logic [4:0] restarted [2] = '{'0, '0};
  reference_t reference [2];
  string      verdict [2] = '{"", ""};
  int         crowd_missing [2] = '{-1, -1};
  int         faults_before, true_phase;
  bit         rai_expected [2], other_phase [2] = '{0, 0};
  longint     zeros_from = e.arrangement == ARRANGE_CROWD ? TRUE_ALIGNMENT - 32 : TRUE_ALIGNMENT + 2000;

  // HOLD, LOAD AND ANCHOR
  los[c] = 1;
  sending_ais[c] = 1;
  search_seed[c] = e.seed;
  search_spare[c] = e.spare;
  search_slot1_fixed[c] = e.slot1_fixed;
  search_slot1[c] = e.slot1;
  search_arrangement[c] = e.arrangement;
  search_words[c] = 5'(bad == "stimulus" && e.arrangement == ARRANGE_CROWD ? e.words - 2 : e.words);
  search_flip[c] = bad == "crc" && multiframe[c] ? TRUE_ALIGNMENT + e.watch - 4096 : -1;
  repeat (2) @(posedge clk);
  search_load[c] = 1;
  repeat (3) @(posedge clk);
  search_load[c] = 0;
  while (search_anchor[c] < 0) @(posedge clk);
  anchor = search_anchor[c];
  true_phase = int'((anchor + 7) % 512);
  expected = anchor + TRUE_ALIGNMENT;
  finish = anchor + TRUE_ALIGNMENT + e.watch;
  faults_before = faults[c];
  for (int k = 3; k < 8; k++) counts_before[k] = counter(c, k);
  search_changes[c].delete();
  search_changes[c + CIRCUITS].delete();

  // STARTS AND WATCH
  // The reference runs once the true alignment is in the history, before it is overwritten.
  while (!(started[0] && started[1]) || index[c] < finish) begin
    @(posedge clk);
    search_zeros[c] = bad == "zeros" && index[c] - anchor >= zeros_from && index[c] - anchor < zeros_from + 300;
    for (int m = 0; m < 2; m++) begin
      if (!started[m] && index[c] >= anchor + (m == 0 ? e.line_offset : e.egress_offset)) begin
        start[m] = index[c];
        drop_cycle[m] = cycle;
        started[m] = 1;
        if (bad == "hold") continue;
        if (m == 0) los[c] = 0;
        else sending_ais[c] = 0;
      end
      if (started[m] && cycle == drop_cycle[m] + 40) restarted[m] = monitor_status(c, m);
    end
    if (!analysed && index[c] > anchor + TRUE_ALIGNMENT + 8) begin
      analysed = 1;
      for (int m = 0; m < 2; m++) begin
        reference[m] = reference_search(c, start[m], anchor);
        for (int j = e.words - 1; j >= 0; j--) begin
          longint t = anchor + CROWD_FIRST + CROWD_SPACING * j;
          if (!(t - 6 > start[m] && sent_fas(c, t) && sent_history[c][(t + 250) % HISTORY_BITS])) crowd_missing[m] = j;
        end
      end
    end
    // Each alignment is judged once its bit has been sent, before a loss of frame can start a new
    // search. Only a search of this episode counts. Its first bit is the one on the line when los or
    // sending_ais fell, the next, or for the line monitor a bit that was still waiting for its visit.
    for (int m = 0; m < 2; m++) begin
      int s = c + CIRCUITS * m;
      if (judged_now[m] || !started[m] || cycle < drop_cycle[m] + 40) continue;
      if (search_first[s] >= start[m] - 1 && search_aligned[s] >= 0 && index[c] > search_aligned[s]) begin
        judged_now[m] = 1;
        decided[m] = search_aligned[s];
        verdict[m] = alignment_fault(s, true_phase, bad == "offset" ? 2 : 0);
        scored[m] = 1;
      end else if (index[c] > anchor + e.judged_by) begin
        judged_now[m] = 1;
        verdict[m] = search_first[s] < start[m] - 1 ? "the bank started no search in this episode" :
                     $sformatf("not aligned by %s", place(index[c], anchor));
      end
    end
  end
  repeat (3000) @(posedge clk);

  for (int m = 0; m < 2; m++) begin
    int     s = c + CIRCUITS * m;
    string  monitor = "line", name;
    longint aligned = -1, lost = -1, rai = -1, other = -1, multiframe_at = -1;

    if (m == 1) monitor = "egress";
    name = $sformatf("circuit %0d %s %s", c, monitor, what);
    rai_expected[m] = e.spare[5] ^ (bad == "spare");
    foreach (search_changes[s][i]) begin
      change_t change = search_changes[s][i];
      if (change.cycle < drop_cycle[m] + 40) continue;
      if (aligned < 0 && !change.status[1]) aligned = change.at;
      if (aligned < 0) continue;
      if (change.status[1] && lost < 0) lost = change.at;
      if (change.status[3] && rai < 0) rai = change.at;
      if ((change.status[0] || change.status[2]) && other < 0) other = change.at;
      if (change.status[4] && multiframe_at < 0) multiframe_at = change.at;
    end

    // Stimulus
    if (!reference[m].true_word)
      fail($sformatf("%s: stimulus, the true FAS word fails its own checks", name));
    if (e.arrangement == ARRANGE_IMITATION) begin
      longint planned = anchor + IMITATION_PASS + (bad == "stimulus" ? 256 : 0);
      check(reference[m].passes.size() == 1 && reference[m].passes[0] == planned && reference[m].ambiguous == 0,
            $sformatf("%s: stimulus, %0d other candidates pass (first at %s, %0d still right at the true alignment), the imitation should pass at %s",
                      name, reference[m].passes.size(), reference[m].passes.size() > 0 ? place(reference[m].passes[0], anchor) : "none",
                      reference[m].ambiguous, place(planned, anchor)));
    end
    if (e.arrangement == ARRANGE_CROWD) begin
      check(reference[m].passes.size() == 0 && crowd_missing[m] < 0 && reference[m].in_check >= e.words,
            $sformatf("%s: stimulus, %0d other candidates pass (first at %s), %0d in check when the true word ends, %0d placed, word %0d missing",
                      name, reference[m].passes.size(), reference[m].passes.size() > 0 ? place(reference[m].passes[0], anchor) : "none",
                      reference[m].in_check, e.words, crowd_missing[m]));
    end
    if (e.arrangement == ARRANGE_NONE) begin
      search_count++;
      imitations_first += reference[m].passes.size() > 0 && reference[m].ambiguous == 0;
      ambiguous_searches += reference[m].ambiguous > 0;
      crowded_searches += reference[m].in_check > CHECKED_AT_ONCE;
      rai_searches += e.spare[5];
      if ((reference[m].passes.size() > 0 || reference[m].in_check > CHECKED_AT_ONCE) && hunt != "e1_steady")
        $display("search %s: circuit %0d %s, start at bit %0d, %0d candidates pass before the true word (first at %s, %0d still right at the true alignment), %0d in check at it",
                 hunt, c, monitor, start[m] - anchor, reference[m].passes.size(),
                 reference[m].passes.size() > 0 ? place(reference[m].passes[0], anchor) : "none", reference[m].ambiguous,
                 reference[m].in_check);
    end

    // Restart and alignment
    // Alignment is due where G.706 over every phase leaves the true phase alone, and the status
    // shows it at that bit or the next.
    check(restarted[m][1], $sformatf("%s: status %b 40 cycles after the start, no restart", name, restarted[m]));
    if (aligned < 0) begin
      fail($sformatf("%s: not aligned within %0d bits of the start at %s", name, finish - start[m],
                     place(start[m], anchor)));
      continue;
    end
    check(verdict[m] == "", $sformatf("%s: %s (start at %s)", name, verdict[m], place(start[m], anchor)));

    // A phase that the search limit took reads its RAI, CRC-4 and E-bits where that phase has them.
    // Its A bit is read from the line, and the CRC-4 counts and multiframe are not judged.
    if (scored[m] && verdict[m] == "") begin
      other_phase[m] = judged[s].taken != true_phase;
      limit_true += judged[s].limit && !other_phase[m];
      limit_other += judged[s].limit && other_phase[m];
      if (other_phase[m])
        rai_expected[m] = sent_history[c][(decided[m] + RAI_AFTER - 3 * 512) % HISTORY_BITS] ^ (bad == "spare");
    end
    if (scored[m]) begin
      check(aligned - decided[m] inside {[0:1]}, $sformatf("%s: alignment shown at %s, decided at %s", name,
            place(aligned, anchor), place(decided[m], anchor)));
      judged_count++;
      if (judged_bits[s] > slowest[m]) slowest[m] = judged_bits[s];
      bits_sum += judged_bits[s];
      beyond_searches += judged_bits[s] > E1_REFRAME;
    end

    // Clean after alignment
    check(lost < 0, $sformatf("%s: loss of frame at %s, %0d bits after alignment", name, place(lost, anchor), lost - aligned));
    check(other < 0, $sformatf("%s: LOS or AIS at %s", name, place(other, anchor)));
    if (rai_expected[m])
      begin
        // RAI follows the fourth NFAS word read while aligned, so a later alignment moves it by
        // whole double frames.
        longint first_nfas = expected + RAI_AFTER - 3 * 512;
        if (other_phase[m]) first_nfas = decided[m] + RAI_AFTER - 3 * 512;
        while (first_nfas < aligned) first_nfas += 512;
        check(rai - (first_nfas + 3 * 512) inside {[0:1]}, $sformatf("%s: RAI at %s, the A bit gives %s (aligned at %s)",
              name, rai < 0 ? "none" : place(rai, anchor), place(first_nfas + 3 * 512, anchor), place(aligned, anchor)));
      end
    else
      check(rai < 0, $sformatf("%s: RAI declared at %s with the A bit at 0", name, place(rai, anchor)));
    if ((multiframe[c] || bad == "crc") && !other_phase[m]) begin
      longint frame_at = scored[m] ? decided[m] : expected;
      if (finish - frame_at >= 42 * 256)
        check(multiframe_at >= 0 && (multiframe_at - frame_at) / 256 inside {[27:41]},
              $sformatf("%s: multiframe aligned %s", name, multiframe_at < 0 ? "never" :
                        $sformatf("%0d frames after the frame", (multiframe_at - frame_at) / 256)));
    end
  end

  // Counts over the episode
  check(counter(c, 3) == counts_before[3], $sformatf("circuit %0d line %s: %0d framing errors", c, what,
        counter(c, 3) - counts_before[3]));
  if (!other_phase[0])
    check(counter(c, 4) == counts_before[4] && counter(c, 5) == counts_before[5],
          $sformatf("circuit %0d line %s: %0d CRC-4 and %0d far-end block errors", c, what,
                    counter(c, 4) - counts_before[4], counter(c, 5) - counts_before[5]));
  check(faults[c] - faults_before == int'(rai_expected[1]), $sformatf("circuit %0d egress %s: %0d service faults, %0d expected",
        c, what, faults[c] - faults_before, rai_expected[1]));
endtask

// PLANS
function automatic int unsigned draw(int c, int k, int field);
  int unsigned x = 32'(c) * 32'h9E3779B1 ^ 32'(k) * 32'h85EBCA77 ^ 32'(field + 1) * 32'hC2B2AE3D;
  x ^= x >> 15;
  x *= 32'h2C1B3C6D;
  x ^= x >> 12;
  x *= 32'h297A2D39;
  x ^= x >> 15;
  return x;
endfunction

function automatic episode_t e1_plan(int c, int k);
  episode_t e;
  e.seed = 15'(draw(c, k, 0) % 32767 + 1);
  e.spare = 6'b011111;
  e.slot1_fixed = 0;
  e.slot1 = '0;
  e.words = 0;
  e.watch = 4 * 4096;
  e.judged_by = TRUE_ALIGNMENT + 3000;
  case (hunt)
    "e1_imitation": begin
      e.arrangement = ARRANGE_IMITATION;
      e.line_offset = IMITATION_STARTS[(c + k) % 5];
      e.egress_offset = IMITATION_STARTS[(c + 2 * k + 2) % 5];
      // Sa6 to Sa8 are free in the imitation, and lanes 3, 7, 11 and 15 vary them
      if (c % 4 == 3) e.spare = {3'b011, 3'(draw(c, k, 1))};
    end
    "e1_crowd": begin
      e.arrangement = ARRANGE_CROWD;
      e.words = c % 2 == 0 ? CHECKED_AT_ONCE + 1 : CROWD_MOST;
      e.line_offset = CROWD_STARTS[(c + k) % 4];
      e.egress_offset = CROWD_STARTS[(c + 2 * k + 1) % 4];
    end
    "e1_spare_bits": begin
      e.arrangement = ARRANGE_NONE;
      e.line_offset = 4 + draw(c, k, 2) % (draw(c, k, 5) % 4 == 0 ? 505 : 250);
      e.egress_offset = 4 + draw(c, k, 3) % (draw(c, k, 6) % 4 == 0 ? 505 : 250);
      e.spare = {1'b0, SPARE_WORDS[(c + k) % 4 == 3 ? 3 + k / 4 % 2 : (c + k) % 4]};
      e.watch = 4096;
    end
    "e1_steady": begin
      // Even lanes take the two imitations in turn, odd lanes the content that imitates nothing
      int content = c % 2 == 1 ? 2 : (c / 2 + k) % 2;
      e.arrangement = ARRANGE_NONE;
      e.line_offset = 4 + draw(c, k, 2) % (draw(c, k, 5) % 4 == 0 ? 505 : 250);
      e.egress_offset = 4 + draw(c, k, 3) % (draw(c, k, 6) % 4 == 0 ? 505 : 250);
      e.spare = {1'b0, STEADY_SPARE[content]};
      e.slot1_fixed = bad != "prbs";
      e.slot1 = STEADY_SLOT1[content];
      e.watch = LIMIT_JUDGED + 4096;
      e.judged_by = LIMIT_JUDGED;
    end
    default: begin
      // Three searches in four send A = 0 and Sa = 11111, one in eight other Sa bits and one in eight
      // A = 1. Three starts in four fall in frame 0, ahead of the NFAS word of frame 1.
      e.arrangement = ARRANGE_NONE;
      e.line_offset = 4 + draw(c, k, 2) % (draw(c, k, 5) % 4 == 0 ? 505 : 250);
      e.egress_offset = 4 + draw(c, k, 3) % (draw(c, k, 6) % 4 == 0 ? 505 : 250);
      if (k % 8 >= 6) e.spare = {k % 8 == 7, 5'(draw(c, k, 4))};
      e.watch = 4096;
    end
  endcase
  return e;
endfunction

// RUN
task automatic e1_search_lane(int c);
  int episodes = hunt == "e1_random" || hunt == "e1_spare_bits" ? (long_run ? 400 : 40) :
                 hunt == "e1_steady" ? (long_run ? 40 : 6) : 2;
  for (int k = 0; k < episodes; k++) e1_episode(c, e1_plan(c, k), $sformatf("%s %0d", hunt, k));
endtask

task automatic e1_search_run();
  fork
    e1_search_lane(0);
    e1_search_lane(1);
    e1_search_lane(2);
    e1_search_lane(3);
    e1_search_lane(4);
    e1_search_lane(5);
    e1_search_lane(6);
    e1_search_lane(7);
    e1_search_lane(8);
    e1_search_lane(9);
    e1_search_lane(10);
    e1_search_lane(11);
    e1_search_lane(12);
    e1_search_lane(13);
    e1_search_lane(14);
    e1_search_lane(15);
  join
  $display("search %s: %0d searches judged, slowest alignment at bit %0d (line) and %0d (egress) of the search, mean %0d, %0d beyond bit %0d",
           hunt, judged_count, slowest[0], slowest[1], judged_count > 0 ? bits_sum / judged_count : 0, beyond_searches,
           E1_REFRAME);
  if (hunt == "e1_spare_bits")
    check(beyond_searches > 0, $sformatf("search %s: no search met a phase that matched by chance beyond bit %0d", hunt,
          E1_REFRAME));
  if (hunt == "e1_steady") begin
    $display("search %s: %0d searches judged at the search limit, %0d on the true phase and %0d on another", hunt,
             limit_true + limit_other, limit_true, limit_other);
    check(limit_true + limit_other > 0, $sformatf("search %s: no search met a steady imitation", hunt));
    check(limit_other > 0, $sformatf("search %s: no search at the limit took another phase", hunt));
  end
  if (hunt == "e1_random" || hunt == "e1_spare_bits") begin
    $display("search %s: %0d searches, %0d with an imitation that passes before the true word and fails by the true alignment, %0d with one still right at it, %0d with more than %0d candidates in check at the true word, %0d with A = 1",
             hunt, search_count, imitations_first, ambiguous_searches, crowded_searches, CHECKED_AT_ONCE, rai_searches);
    if (hunt == "e1_random")
      check(imitations_first > 0, $sformatf("search %s: no search met an imitation that passes before the true word", hunt));
  end
endtask

// True phase of a framed_source lane, read between clock edges, where its counters have settled
task automatic framed_true_phase(int c, output int phase);
  @(negedge clk);
  phase = int'(((index[c] - (frame[c] % 2) * 256 - position[c] + 7) % 512 + 512) % 512);
endtask
