// G.706 OVER EVERY PHASE
// On the bits a lane sent, kept in sent_history modulo HISTORY_BITS by the bench that includes this.
localparam logic [6:0] E1_FAS = 7'b0011011;
localparam longint     E1_SEARCH_LIMIT_BITS = 31 * 512;   // double frames before any completed phase is taken

function automatic bit sent_fas(int c, longint t);
  for (int i = 0; i < 7; i++)
    if (sent_history[c][(t - i) % HISTORY_BITS] != E1_FAS[i]) return 0;
  return 1;
endfunction

// The search checks each phase every 256 bits, at the last bit of its FAS word and 256 bits later at
// the Sa8 bit of its NFAS word, whose bit 2 lies six bits back. A check counts once its seven bits
// follow the first bit of the search. Alignment is due at the first bit at which the true phase has
// passed FAS, NFAS bit 2 and FAS and every other phase has failed a check. From the 15,873rd bit of
// the search it is also due at the first FAS word passed by any phase that is still clean and has
// passed FAS, NFAS and FAS, and that phase is taken. Phases are named by the bit at which their FAS
// word ends, modulo 512.
typedef struct {
  longint due;                    // -1 if not reached by the last bit given
  longint completed;              // third check of the true phase
  bit     true_clean;
  int     waiting;                // other phases still clean when the true phase completed
  int     open;                   // other phases still clean at the due or the last bit
  int     last_phase;             // the last other phase to fail
  int     taken;                  // phase taken at the due bit
  bit     limit;                  // decided by the search limit
} prediction_t;

function automatic prediction_t predict(int c, longint first, int true_phase, longint last);
  prediction_t r = '{-1, -1, 1, 0, 511, -1, true_phase, 0};
  bit          clean [512];
  int          run [512];
  foreach (clean[p]) begin
    clean[p] = 1;
    run[p] = 0;
  end
  for (longint u = first + 6; u <= last && r.due < 0; u++) begin
    int phases [2];
    bit passed [2];
    bit limited;
    phases[0] = int'(u % 512);
    phases[1] = int'((u + 256) % 512);
    passed[0] = sent_fas(c, u);
    passed[1] = sent_history[c][(u - 6) % HISTORY_BITS];

    limited = u - first >= E1_SEARCH_LIMIT_BITS && passed[0] && clean[phases[0]] && run[phases[0]] == 3;
    for (int k = 0; k < 2; k++) begin
      int p = phases[k];
      if (p == true_phase) begin
        if (!passed[k]) r.true_clean = 0;
        if (k == 0 && passed[k] && run[p] >= 2 && r.completed < 0) r.completed = u;
      end else if (clean[p] && !passed[k]) begin
        r.open--;
        r.last_phase = p;
      end
      if (!passed[k]) clean[p] = 0;
      run[p] = !passed[k] ? 0 : k == 1 ? (run[p] == 1 ? 2 : run[p]) : run[p] >= 2 ? 3 : 1;
    end
    if (u == r.completed) r.waiting = r.open;
    if (r.completed >= 0 && r.true_clean && r.open == 0) begin
      r.due = u;
    end else if (limited) begin
      r.due = u;
      r.taken = phases[0];
      r.limit = 1;
    end
  end
  return r;
endfunction

// A phase still clean at LAST, for the report, as the double-frame position where its FAS word ends
function automatic int last_clean(int c, longint first, int true_phase, longint last);
  for (int p = 0; p < 512; p++) begin
    bit clean = p != true_phase;
    for (longint u = first + 6; u <= last && clean; u++) begin
      if (u % 512 == p && !sent_fas(c, u)) clean = 0;
      if ((u + 256) % 512 == p && !sent_history[c][(u - 6) % HISTORY_BITS]) clean = 0;
    end
    if (clean) return (p - true_phase + 7 + 512) % 512;
  end
  return -1;
endfunction

