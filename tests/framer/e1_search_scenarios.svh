// E1 SEARCH CASES
string bad = "";

initial void'($value$plusargs("bad=%s", bad));

localparam longint TRUE_WORD = 2 * 256 + 7;          // from the anchor
localparam longint TRUE_ALIGNMENT = 4 * 256 + 7;
localparam longint IMITATION_PASS = 3 * 256 + 4;      // where G.706 alone takes the imitation
localparam longint RAI_AFTER = 7 * 256 + 2 - 7;        // fourth NFAS word after the alignment
localparam int     CHECKED_AT_ONCE = 8;               // candidates of the current search

typedef struct {
  arrangement_t arrangement;
  int           words;
  longint       line_offset;      // search starts, from the anchor
  longint       egress_offset;
  logic [14:0]  seed;
  logic [5:0]   spare;
  longint       watch;            // bits watched after the true alignment
} episode_t;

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

initial foreach (search_flip[c]) begin
  search_flip[c] = -1;
  search_seed[c] = 15'h7FFF;
  search_spare[c] = 6'b011111;
  search_arrangement[c] = ARRANGE_NONE;
  search_words[c] = '0;
end

// REFERENCE SEARCH
// G.706 on the sent bits with every candidate checked and no limit on their number.
function automatic bit sent_fas(int c, longint t);
  for (int i = 0; i < 7; i++)
    if (sent_history[c][(t - i) % HISTORY_BITS] != FAS[i]) return 0;
  return 1;
endfunction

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

// EPISODE
function automatic logic [4:0] monitor_status(int c, int m);
  return m == 0 ? line_status[c] : egress_status[c];
endfunction

function automatic string place(longint at, longint anchor);
  return $sformatf("bit %0d, frame %0d position %0d", at - anchor, (at - anchor) / 256, (at - anchor) % 256);
endfunction

// Random run statistics
int search_count = 0, imitations_first = 0, ambiguous_searches = 0, crowded_searches = 0, rai_searches = 0;
longint slowest [2] = '{0, 0};

// Bits are counted from the anchor, position 0 of frame 0. Both starts fall in frame 0 or 1, so the
// first whole FAS word after either is the one of frame 2 and the true alignment is at position 7
// of frame 4.
task automatic e1_episode(int c, episode_t e, string what);
  longint     anchor, expected, finish, start [2], drop_cycle [2], counts_before [8];
  bit         started [2] = '{0, 0}, analysed = 0, judged [2] = '{1, 1};
  logic [4:0] restarted [2] = '{'0, '0};
  reference_t reference [2];
  int         crowd_missing [2] = '{-1, -1};
  int         faults_before;
  bit         rai_expected = e.spare[5] ^ (bad == "spare");
  longint     zeros_from = e.arrangement == ARRANGE_CROWD ? TRUE_ALIGNMENT - 32 : TRUE_ALIGNMENT + 2000;

  // HOLD, LOAD AND ANCHOR
  los[c] = 1;
  sending_ais[c] = 1;
  search_seed[c] = e.seed;
  search_spare[c] = e.spare;
  search_arrangement[c] = e.arrangement;
  search_words[c] = 5'(bad == "stimulus" && e.arrangement == ARRANGE_CROWD ? e.words - 2 : e.words);
  search_flip[c] = bad == "crc" && multiframe[c] ? TRUE_ALIGNMENT + e.watch - 4096 : -1;
  repeat (2) @(posedge clk);
  search_load[c] = 1;
  repeat (3) @(posedge clk);
  search_load[c] = 0;
  while (search_anchor[c] < 0) @(posedge clk);
  anchor = search_anchor[c];
  expected = anchor + TRUE_ALIGNMENT + (bad == "offset" ? 2 : 0);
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
  end
  repeat (3000) @(posedge clk);

  for (int m = 0; m < 2; m++) begin
    int     s = c + CIRCUITS * m;
    string  monitor = "line", name;
    longint aligned = -1, lost = -1, rai = -1, other = -1, multiframe_at = -1;

    if (m == 1) monitor = "egress";
    name = $sformatf("circuit %0d %s %s", c, monitor, what);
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

    // A search that the FAS and NFAS bits up to the true alignment cannot tell from an imitation is
    // judged on its time alone.
    if (e.arrangement == ARRANGE_NONE) begin
      search_count++;
      imitations_first += reference[m].passes.size() > 0 && reference[m].ambiguous == 0;
      ambiguous_searches += reference[m].ambiguous > 0;
      crowded_searches += reference[m].in_check > CHECKED_AT_ONCE;
      rai_searches += e.spare[5];
      if (reference[m].passes.size() > 0 || reference[m].in_check > CHECKED_AT_ONCE)
        $display("search %s: circuit %0d %s, start at bit %0d, %0d candidates pass before the true word (first at %s, %0d still right at the true alignment), %0d in check at it",
                 hunt, c, monitor, start[m] - anchor, reference[m].passes.size(),
                 reference[m].passes.size() > 0 ? place(reference[m].passes[0], anchor) : "none", reference[m].ambiguous,
                 reference[m].in_check);
      judged[m] = reference[m].ambiguous == 0;
    end

    // Restart and alignment
    check(restarted[m][1], $sformatf("%s: status %b 40 cycles after the start, no restart", name, restarted[m]));
    if (aligned < 0) begin
      fail($sformatf("%s: not aligned within %0d bits of the start at %s", name, finish - start[m],
                     place(start[m], anchor)));
      continue;
    end
    if (aligned - start[m] > slowest[m]) slowest[m] = aligned - start[m];
    check(aligned - start[m] <= E1_REFRAME + 2, $sformatf("%s: aligned %0d bits after the start at %s, bound %0d",
          name, aligned - start[m], place(start[m], anchor), E1_REFRAME));
    if (!judged[m]) continue;
    // The search may declare alignment after the true second FAS word, once no other phase is
    // still right, but never before it. The checks below then show the phase is the true one.
    check(aligned >= expected, $sformatf("%s: aligned at %s, before the true FAS word at %s (start at %s)",
          name, place(aligned, anchor), place(expected, anchor), place(start[m], anchor)));

    // Clean after alignment
    check(lost < 0, $sformatf("%s: loss of frame at %s, %0d bits after alignment", name, place(lost, anchor), lost - aligned));
    check(other < 0, $sformatf("%s: LOS or AIS at %s", name, place(other, anchor)));
    if (rai_expected)
      begin
        // RAI follows the fourth NFAS word read while aligned, so a later alignment moves it by
        // whole double frames.
        longint first_nfas = expected + RAI_AFTER - 3 * 512;
        while (first_nfas < aligned) first_nfas += 512;
        check(rai - (first_nfas + 3 * 512) inside {[0:1]}, $sformatf("%s: RAI at %s, the A bit gives %s (aligned at %s)",
              name, rai < 0 ? "none" : place(rai, anchor), place(first_nfas + 3 * 512, anchor), place(aligned, anchor)));
      end
    else
      check(rai < 0, $sformatf("%s: RAI declared at %s with the A bit at 0", name, place(rai, anchor)));
    if (multiframe[c] || bad == "crc")
      if (e.watch >= 42 * 256)
        check(multiframe_at >= 0 && (multiframe_at - expected) / 256 inside {[27:41]},
              $sformatf("%s: multiframe aligned %s", name, multiframe_at < 0 ? "never" :
                        $sformatf("%0d frames after the frame", (multiframe_at - expected) / 256)));
  end

  // Counts over the episode
  if (judged[0]) begin
    check(counter(c, 3) == counts_before[3], $sformatf("circuit %0d line %s: %0d framing errors", c, what,
          counter(c, 3) - counts_before[3]));
    check(counter(c, 4) == counts_before[4] && counter(c, 5) == counts_before[5],
          $sformatf("circuit %0d line %s: %0d CRC-4 and %0d far-end block errors", c, what,
                    counter(c, 4) - counts_before[4], counter(c, 5) - counts_before[5]));
  end
  if (judged[1])
    check(faults[c] - faults_before == int'(rai_expected), $sformatf("circuit %0d egress %s: %0d service faults, %0d expected",
          c, what, faults[c] - faults_before, rai_expected));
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
  e.words = 0;
  e.watch = 4 * 4096;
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
  int episodes = hunt == "e1_random" ? (long_run ? 400 : 40) : 2;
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
  $display("search %s: %0d line and %0d egress bits to the slowest alignment, bound %0d", hunt, slowest[0], slowest[1],
           E1_REFRAME);
  if (hunt == "e1_random") begin
    $display("search %s: %0d searches, %0d with an imitation that passes before the true word and fails by the true alignment, %0d with one still right at it, %0d with more than %0d candidates in check at the true word, %0d with A = 1",
             hunt, search_count, imitations_first, ambiguous_searches, crowded_searches, CHECKED_AT_ONCE, rai_searches);
    check(imitations_first > 0, $sformatf("search %s: no search met an imitation that passes before the true word", hunt));
  end
endtask
