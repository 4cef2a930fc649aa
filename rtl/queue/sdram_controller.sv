// SDR SDRAM controller for the frame rings: one row a slot, bursts of eight, bank interleaving.
module sdram_controller #(
  parameter int POWER_UP_CYCLES = 20_000,  // 200 us of NOP at 100 MHz
  parameter int INIT_REFRESHES = 8,
  parameter int REFRESH_INTERVAL = 750,    // 7.5 us against a tREFI of 7.8 us
  parameter int RCD_CYCLES = 2,
  parameter int RP_CYCLES = 2,
  parameter int RC_CYCLES = 6,
  parameter int RRD_CYCLES = 2,
  parameter int WR_CYCLES = 2,
  parameter int MRD_CYCLES = 2,
  parameter int RFC_CYCLES = 7,
  parameter int CAS_CYCLES = 3,
  parameter int READ_DELAY = 5             // READ at the output register to its first word at dq_in
) (
  input  logic        clk,
  input  logic        rst,
  output logic        initialized,         // power-up sequence done, from a flip-flop

  // COMMANDS
  input  logic        command_valid,
  output logic        command_ready,
  input  logic        command_write,
  input  logic [2:0]  command_class,
  input  logic [10:0] command_slot,
  input  logic [8:0]  command_words,

  // WRITE DATA
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [31:0] wdata,
  input  logic [9:0]  wdata_level,         // words held, wdata included

  // WRITE COMPLETIONS
  output logic        done_valid,
  input  logic        done_ready,
  output logic [2:0]  done_class,
  output logic [10:0] done_slot,

  // READ DATA
  output logic        rdata_valid,
  output logic [31:0] rdata,
  output logic        rdata_last,
  output logic [2:0]  rdata_class,
  output logic [10:0] rdata_slot,
  input  logic [9:0]  rdata_space,

  // PADS
  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [12:0] address,
  output logic [1:0]  bank,
  output logic [3:0]  dqm,
  output logic [31:0] dq_out,
  output logic        dq_enable,
  input  logic [31:0] dq_in
);

  localparam int BURST = 8;
  localparam int READ_RESERVE = 512;
  localparam int MIN_WORDS = 17;
  localparam int MAX_WORDS = 501;
  localparam int QUEUED_WRITES = 4;        // as deep as the queue unit's command FIFO

  // mode register: burst write, CAS latency, sequential, burst of eight
  localparam logic [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, 3'(CAS_CYCLES), 1'b0, 3'b011};

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] DESELECT     = 4'b1111;
  localparam logic [3:0] NOP          = 4'b0111;
  localparam logic [3:0] ACTIVATE     = 4'b0011;
  localparam logic [3:0] READ         = 4'b0101;
  localparam logic [3:0] WRITE        = 4'b0100;
  localparam logic [3:0] PRECHARGE    = 4'b0010;
  localparam logic [3:0] AUTO_REFRESH = 4'b0001;
  localparam logic [3:0] LOAD_MODE    = 4'b0000;

  // bank recovery after a burst with auto precharge, counted from its command
  localparam int READ_CLOSE = BURST + CAS_CYCLES + RP_CYCLES;
  localparam int WRITE_CLOSE = BURST + WR_CYCLES + RP_CYCLES;

  // POWER-UP SEQUENCE
  typedef enum logic [2:0] {POWER_WAIT, PRECHARGE_ALL, INIT_REFRESH, LOAD_MODE_REGISTER, MODE_WAIT, RUN} phase_t;

  phase_t      phase;
  logic [14:0] phase_wait;
  logic [3:0]  init_refreshes;
  logic        running;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= POWER_WAIT;
      phase_wait <= 15'(POWER_UP_CYCLES - 1);
      init_refreshes <= 4'(INIT_REFRESHES - 1);
    end else if (phase_wait != 0) begin
      phase_wait <= phase_wait - 1'b1;
    end else begin
      case (phase)
        POWER_WAIT: begin
          phase <= PRECHARGE_ALL;
        end
        PRECHARGE_ALL: begin
          phase <= INIT_REFRESH;
          phase_wait <= 15'(RP_CYCLES - 1);
        end
        INIT_REFRESH: begin
          phase_wait <= 15'(RFC_CYCLES - 1);
          if (init_refreshes == 0) phase <= LOAD_MODE_REGISTER;
          else init_refreshes <= init_refreshes - 1'b1;
        end
        LOAD_MODE_REGISTER: begin
          phase <= MODE_WAIT;
          phase_wait <= 15'(MRD_CYCLES - 1);
        end
        MODE_WAIT: begin
          phase <= RUN;
        end
        default: ;
      endcase
    end
  end

  assign running = phase == RUN;

  // The flag crosses into core_clk, so it leaves from a flip-flop and not from the phase decode.
  always_ff @(posedge clk)
    if (rst) initialized <= 1'b0;
    else initialized <= running;

  // REFRESH SCHEDULE
  // Requests are counted, so one that waits behind two commands is still served.
  logic [9:0] refresh_timer;
  logic [1:0] refresh_pending;
  logic       refresh_issue;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      refresh_timer <= 10'(REFRESH_INTERVAL - 1);
      refresh_pending <= '0;
    end else begin
      if (refresh_timer == 0) refresh_timer <= 10'(REFRESH_INTERVAL - 1);
      else refresh_timer <= refresh_timer - 1'b1;

      case ({refresh_timer == 0, refresh_issue})
        2'b10: if (refresh_pending != 2'b11) refresh_pending <= refresh_pending + 1'b1;
        2'b01: refresh_pending <= refresh_pending - 1'b1;
        default: ;
      endcase
    end
  end

  // COMMAND SLOTS
  // The next command's row is opened while the current one bursts. cur always has its row open.
  logic        cur_valid, cur_write;
  logic [1:0]  cur_bank;
  logic [5:0]  cur_burst, cur_last_burst;
  logic [2:0]  cur_class;
  logic [10:0] cur_slot;
  logic [8:0]  cur_words;
  logic [1:0]  cur_rcd_wait;
  logic        cur_rcd_free, cur_at_last, just_promoted;
  logic        cur_dead;                          // a write of a reset core side, sent masked

  logic        nxt_valid, nxt_open, nxt_write;
  logic [1:0]  nxt_bank;
  logic [11:0] nxt_row;
  logic [5:0]  nxt_last_burst;
  logic [2:0]  nxt_class;
  logic [10:0] nxt_slot;
  logic [8:0]  nxt_words;
  logic [1:0]  nxt_rcd_wait;
  logic        nxt_dead;

  // BANK AND BUS TIMERS
  logic [3:0]  bank_open;
  logic [3:0]  bank_wait [4];
  logic [3:0]  bank_free;
  logic [1:0]  rrd_wait;
  logic [3:0]  read_wait, write_wait;
  logic        rrd_free, read_free, write_free;
  logic        banks_idle;

  assign banks_idle = bank_open == 4'b0000 && bank_free == 4'b1111;

  // CORE-SIDE RESET
  // A core_clk reset alone empties the write-data FIFO under the writes held here. It shows as
  // rdata_space = 0, because the read-data crossing refuses words only in its reset handshake (a
  // read is accepted only into its empty FIFO of 512 words and brings at most 501), or as a beat
  // that owes a word and finds the FIFO empty. While it shows, every write held here is dropped,
  // or finished with masked data and no completion once its row is open, so that no write of
  // the old core side takes the words of a new one.
  logic flush, word_missing;

  always_ff @(posedge clk)
    if (rst) flush <= 1'b0;
    else flush <= rdata_space == 10'd0 || word_missing;

  // WRITE QUEUE
  // Every command enters nxt from the command FIFO. A write stays there only when no older write
  // waits and its data is in; otherwise it is set aside into the write queue, which frees nxt
  // for a read behind it. Queued writes return to nxt in order once their data is in. A read
  // never passes a queued write of its own slot, and no write passes a read, because the command
  // FIFO holds every command behind a read until the read is in nxt.
  logic [2:0]  queued_count;
  logic [1:0]  queued_head;
  logic [11:0] queued_row [QUEUED_WRITES];
  logic [2:0]  queued_class [QUEUED_WRITES];
  logic [10:0] queued_slot [QUEUED_WRITES];
  logic [8:0]  queued_words [QUEUED_WRITES];
  logic        nxt_held, held_seen, held_ok;     // a write in nxt not yet confirmed
  logic        read_blocked;

  always_comb begin
    read_blocked = 1'b0;
    for (int i = 0; i < QUEUED_WRITES; i++)
      if (3'(2'(i) - queued_head) < queued_count && queued_class[i] == command_class && queued_slot[i] == command_slot)
        read_blocked = 1'b1;
  end

  // CREDITS
  // Counted words leave the claims two cycles after they move, so a level or space that lags
  // the FIFO pointers by up to two cycles never shows room that is not there.
  logic [10:0] write_claimed, read_reserved;
  logic [1:0]  pop_delay, push_delay;
  logic [1:0]  done_count;
  logic [1:0]  writes_open;
  logic        done_room, nxt_write_ok, queued_write_ok, read_ok;
  logic        head_ok, queued_go, accept, confirm, set_aside, take_queued;

  // Both write checks share the data not yet claimed, which is negative when the level lags.
  logic [11:0] write_room;

  assign write_room = {2'b00, wdata_level} - {1'b0, write_claimed};
  assign done_room = 3'(done_count) + 3'(writes_open) < 3'd2;
  assign nxt_write_ok = !write_room[11] && write_room[10:0] >= 11'(nxt_words) && done_room;
  assign queued_write_ok = !write_room[11] && write_room[10:0] >= 11'(queued_words[queued_head]) && done_room;
  assign read_ok = {1'b0, rdata_space} >= read_reserved + 11'(READ_RESERVE);

  // A held write is decided in its second cycle in nxt, from a check made in its first.
  assign confirm = nxt_held && held_seen && held_ok && !flush;
  assign set_aside = nxt_held && held_seen && !held_ok && !flush;

  // Every check is registered. The heads of the command FIFO and of the write queue change only
  // after a take or a set-aside, and none follows in the next cycle, so a stale check only holds
  // a command back.
  always_ff @(posedge clk)
    if (rst || flush) begin
      head_ok <= 1'b0;
      queued_go <= 1'b0;
      held_seen <= 1'b0;
      held_ok <= 1'b0;
    end else begin
      head_ok <= command_valid && !accept && !set_aside
                 && (command_write ? queued_count < 3'(QUEUED_WRITES) : read_ok && !read_blocked);
      queued_go <= queued_count != 0 && !take_queued && !set_aside && queued_write_ok;
      held_seen <= nxt_held && !confirm && !set_aside;
      held_ok <= nxt_held && queued_count == 0 && nxt_write_ok;
    end

  // A read at the head goes first, then the oldest queued write, then a write at the head.
  assign command_ready = !rst && running && !flush && !nxt_valid && head_ok && !(command_write && queued_go);
  assign accept = command_valid && command_ready;
  assign take_queued = !rst && running && !flush && !nxt_valid && queued_go && !accept;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queued_count <= '0;
      queued_head <= '0;
      nxt_held <= 1'b0;
    end else begin
      queued_count <= queued_count + 3'(set_aside) - 3'(take_queued);
      queued_head <= queued_head + 2'(take_queued);
      if (accept) nxt_held <= command_write;
      else if (confirm || set_aside) nxt_held <= 1'b0;
    end

    if (set_aside) begin
      queued_row[queued_head + 2'(queued_count)] <= nxt_row;
      queued_class[queued_head + 2'(queued_count)] <= nxt_class;
      queued_slot[queued_head + 2'(queued_count)] <= nxt_slot;
      queued_words[queued_head + 2'(queued_count)] <= nxt_words;
    end
  end

  // READ LENGTH
  logic       read_length_known;
  logic       collect_start, length_decode, length_apply, length_known_next;
  logic [8:0] read_left;
  logic [9:0] release_words;

  // DECISION
  // One command is chosen a cycle and passes an issue register before the output register, so
  // the choice never waits on the data path. A burst has the bus first, because the data of
  // consecutive bursts must not leave a gap.
  logic burst_issue, burst_last, activate_issue, promote;

  always_comb begin
    burst_issue = 1'b0;
    activate_issue = 1'b0;
    refresh_issue = 1'b0;

    if (running) begin
      if (cur_valid && !just_promoted && cur_rcd_free && (cur_write ? write_free : read_free)
          && (cur_write || cur_burst[5:1] == 0 || read_length_known)) begin
        burst_issue = 1'b1;
      end else if (refresh_pending != 0) begin
        refresh_issue = !cur_valid && !(nxt_valid && nxt_open) && banks_idle;
      end else if (nxt_valid && !nxt_held && !(flush && nxt_write) && !nxt_open && !bank_open[nxt_bank]
                   && bank_free[nxt_bank] && rrd_free) begin
        activate_issue = 1'b1;
      end
    end
  end

  // The last-burst compare is registered. It can be a cycle stale only after a burst, a promote
  // or a length decode, and no burst is chosen in the cycle after any of them.
  assign burst_last = cur_at_last;
  assign promote = !cur_valid && nxt_valid && nxt_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      nxt_valid <= 1'b0;
      nxt_open <= 1'b0;
    end else begin
      if (burst_issue && burst_last) cur_valid <= 1'b0;
      else if (promote) cur_valid <= 1'b1;

      if (promote) nxt_valid <= 1'b0;
      else if (set_aside || flush && nxt_write && !nxt_open) nxt_valid <= 1'b0;
      else if (accept || take_queued) nxt_valid <= 1'b1;

      if (activate_issue) nxt_open <= 1'b1;
      else if (promote) nxt_open <= 1'b0;
    end

    just_promoted <= promote;
    cur_at_last <= cur_burst == cur_last_burst;
    if (burst_issue) cur_burst <= cur_burst + 1'b1;
    if (cur_rcd_wait != 0) cur_rcd_wait <= cur_rcd_wait - 1'b1;
    cur_rcd_free <= cur_rcd_wait <= 2'd1;
    if (nxt_rcd_wait != 0) nxt_rcd_wait <= nxt_rcd_wait - 1'b1;
    if (length_apply) cur_last_burst <= 6'((read_left + 1'b1) >> 3);

    if (promote) cur_dead <= nxt_dead || flush;
    else if (flush) cur_dead <= 1'b1;

    if (accept || take_queued) nxt_dead <= 1'b0;
    else if (flush) nxt_dead <= 1'b1;

    if (promote) begin
      cur_write <= nxt_write;
      cur_bank <= nxt_bank;
      cur_burst <= '0;
      // a read's last burst is unknown (63) until its descriptor returns
      cur_last_burst <= nxt_write ? nxt_last_burst : 6'h3F;
      cur_class <= nxt_class;
      cur_slot <= nxt_slot;
      cur_words <= nxt_words;
      cur_rcd_wait <= nxt_rcd_wait == 0 ? 2'd0 : nxt_rcd_wait - 1'b1;
      cur_rcd_free <= nxt_rcd_wait <= 2'd1;
    end

    if (accept) begin
      nxt_write <= command_write;
      nxt_bank <= command_slot[1:0];
      nxt_row <= {command_class, command_slot[10:2]};
      nxt_last_burst <= 6'((command_words - 1'b1) >> 3);
      nxt_class <= command_class;
      nxt_slot <= command_slot;
      nxt_words <= command_words;
    end else if (take_queued) begin
      nxt_write <= 1'b1;
      nxt_bank <= queued_slot[queued_head][1:0];
      nxt_row <= queued_row[queued_head];
      nxt_last_burst <= 6'((queued_words[queued_head] - 1'b1) >> 3);
      nxt_class <= queued_class[queued_head];
      nxt_slot <= queued_slot[queued_head];
      nxt_words <= queued_words[queued_head];
    end

    if (activate_issue) nxt_rcd_wait <= 2'(RCD_CYCLES - 1);
  end

  // timers
  // Each free flag is registered as its counter reading zero, which keeps the zero tests off the
  // decision path.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_open <= '0;
      for (int b = 0; b < 4; b++) bank_wait[b] <= '0;
      bank_free <= '1;
      rrd_wait <= '0;
      read_wait <= '0;
      write_wait <= '0;
      rrd_free <= 1'b1;
      read_free <= 1'b1;
      write_free <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_wait[b] != 0) bank_wait[b] <= bank_wait[b] - 1'b1;
        bank_free[b] <= bank_wait[b] <= 4'd1;
      end
      if (rrd_wait != 0) rrd_wait <= rrd_wait - 1'b1;
      if (read_wait != 0) read_wait <= read_wait - 1'b1;
      if (write_wait != 0) write_wait <= write_wait - 1'b1;
      rrd_free <= rrd_wait <= 2'd1;
      read_free <= read_wait <= 4'd1;
      write_free <= write_wait <= 4'd1;

      if (activate_issue) begin
        bank_open[nxt_bank] <= 1'b1;
        bank_wait[nxt_bank] <= 4'(RC_CYCLES - 1);
        bank_free[nxt_bank] <= RC_CYCLES <= 1;
        rrd_wait <= 2'(RRD_CYCLES - 1);
        rrd_free <= RRD_CYCLES <= 1;
      end

      if (burst_issue) begin
        read_wait <= 4'(BURST - 1);
        read_free <= 1'b0;
        // a write after a read waits until the SDRAM has released the bus
        write_wait <= 4'(cur_write ? BURST - 1 : BURST + CAS_CYCLES);
        write_free <= 1'b0;
      end

      if (burst_issue && burst_last) begin
        bank_open[cur_bank] <= 1'b0;
        bank_wait[cur_bank] <= 4'(cur_write ? WRITE_CLOSE - 1 : READ_CLOSE - 1);
        bank_free[cur_bank] <= 1'b0;
      end

      if (refresh_issue) begin
        for (int b = 0; b < 4; b++) bank_wait[b] <= 4'(RFC_CYCLES - 1);
        bank_free <= '0;
      end
    end
  end

  // ISSUE REGISTER
  logic        issue_burst, issue_write, issue_last, issue_first, issue_activate, issue_refresh;
  logic        issue_dead;
  logic [1:0]  issue_bank;
  logic [11:0] issue_row;
  logic [5:0]  issue_column;
  logic [2:0]  issue_class;
  logic [10:0] issue_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_burst <= 1'b0;
      issue_activate <= 1'b0;
      issue_refresh <= 1'b0;
    end else begin
      issue_burst <= burst_issue;
      issue_activate <= activate_issue;
      issue_refresh <= refresh_issue;
    end

    issue_write <= cur_write;
    issue_dead <= cur_dead || flush;
    issue_last <= burst_last;
    issue_first <= cur_burst == 0;
    issue_bank <= burst_issue ? cur_bank : nxt_bank;
    issue_row <= nxt_row;
    issue_column <= cur_burst;
    issue_class <= cur_class;
    issue_slot <= cur_slot;
  end

  // WRITE DATA
  // Every burst takes eight beats. Beats past the frame's last word are masked and pop nothing,
  // and so are the beats of a dead write. A word is taken only while the FIFO shows one.
  logic       issue_write_burst, beat_write, beat_dead, pop;
  logic [2:0] beats_left;
  logic [8:0] beat_words;

  assign issue_write_burst = issue_burst && issue_write;
  assign beat_write = issue_write_burst || beats_left != 0;
  assign pop = beat_write && beat_words != 0 && !beat_dead && wdata_valid;
  assign word_missing = beat_write && beat_words != 0 && !beat_dead && !wdata_valid;
  assign wdata_ready = !rst && pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
    end else if (issue_write_burst) begin
      beats_left <= 3'(BURST - 1);
    end else if (beats_left != 0) begin
      beats_left <= beats_left - 1'b1;
    end

    // the first burst's decision comes after the previous write's last beat
    if (burst_issue && cur_write && cur_burst == 0) beat_words <= cur_words;
    else if (pop) beat_words <= beat_words - 1'b1;

    if (rst) beat_dead <= 1'b0;
    else if (burst_issue && cur_write && cur_burst == 0) beat_dead <= cur_dead || flush;
    else if (flush) beat_dead <= 1'b1;
  end

  // The claims go with the emptied FIFO, and dead writes make none.
  always_ff @(posedge clk) begin
    if (rst || !running || flush) begin
      write_claimed <= '0;
      pop_delay <= '0;
    end else begin
      pop_delay <= {pop_delay[0], pop};
      write_claimed <= write_claimed + (confirm ? 11'(nxt_words) : 11'd0)
                       + (take_queued ? 11'(queued_words[queued_head]) : 11'd0) - 11'(pop_delay[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      read_reserved <= '0;
      push_delay <= '0;
    end else begin
      push_delay <= {push_delay[0], rdata_valid};
      read_reserved <= read_reserved + (accept && !command_write ? 11'(READ_RESERVE) : 11'd0)
                       - 11'(push_delay[1]) - (length_known_next ? 11'(release_words) : 11'd0);
    end
  end

  // COMPLETIONS
  // Two entries. A write is taken only while its completion has a place, counting the one
  // whose last burst sits in the issue register.
  logic [2:0]  done_class_second;
  logic [10:0] done_slot_second;
  logic        done_post, done_take;

  assign done_post = issue_burst && issue_write && issue_last && !issue_dead;
  assign done_take = done_valid && done_ready;
  assign done_valid = !rst && done_count != 0;
  assign writes_open = 2'(cur_valid && cur_write && !cur_dead) + 2'(nxt_valid && nxt_write && !nxt_held && !nxt_dead)
                     + 2'(done_post);

  // Completions of a reset core side are dropped with its writes.
  always_ff @(posedge clk) begin
    if (rst || flush) done_count <= '0;
    else done_count <= done_count + 2'(done_post) - 2'(done_take);

    if (done_take) begin
      done_class <= done_class_second;
      done_slot <= done_slot_second;
    end
    if (done_post && (done_count == 0 || done_count == 1 && done_take)) begin
      done_class <= issue_class;
      done_slot <= issue_slot;
    end
    if (done_post) begin
      done_class_second <= issue_class;
      done_slot_second <= issue_slot;
    end
  end

  // COMMAND BUS
  logic [3:0] command;

  always_ff @(posedge clk) begin
    if (rst) begin
      cke <= 1'b0;
      command <= DESELECT;
      address <= '0;
      bank <= '0;
      dqm <= '1;
      dq_enable <= 1'b0;
    end else begin
      cke <= 1'b1;
      command <= NOP;
      dq_enable <= beat_write;
      dqm <= running && !(beat_write && !pop) ? 4'b0000 : 4'b1111;

      case (phase)
        PRECHARGE_ALL: if (phase_wait == 0) begin
          command <= PRECHARGE;
          address <= 13'h0400;
        end
        INIT_REFRESH: if (phase_wait == 0) command <= AUTO_REFRESH;
        LOAD_MODE_REGISTER: if (phase_wait == 0) begin
          command <= LOAD_MODE;
          address <= MODE_WORD;
          bank <= 2'b00;
        end
        default: ;
      endcase

      if (issue_burst) begin
        command <= issue_write ? WRITE : READ;
        address <= {2'b00, issue_last, 1'b0, issue_column, 3'b000};
        bank <= issue_bank;
      end else if (issue_activate) begin
        command <= ACTIVATE;
        address <= {1'b0, issue_row};
        bank <= issue_bank;
      end else if (issue_refresh) begin
        command <= AUTO_REFRESH;
      end
    end

    if (pop) dq_out <= wdata;
  end

  assign {cs_n, ras_n, cas_n, we_n} = command;

  // READ PIPE
  // A tag follows every READ from the output register to the pins and back, so the collector
  // knows which cycles of dq_in hold burst data.
  logic [READ_DELAY:0]       pipe_valid, pipe_first;
  logic [READ_DELAY:0][2:0]  pipe_class;
  logic [READ_DELAY:0][10:0] pipe_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_DELAY-1:0], issue_burst && !issue_write};
    end
    pipe_first <= {pipe_first[READ_DELAY-1:0], issue_first};
    pipe_class <= {pipe_class[READ_DELAY-1:0], issue_class};
    pipe_slot <= {pipe_slot[READ_DELAY-1:0], issue_slot};
  end

  // READ COLLECTOR
  // The descriptor gives the word count. It is decoded a cycle after it arrives and applied to
  // the burst count a cycle later, which is early enough because a read has at least 17 words.
  // A length out of the frame range is clamped to it, so a damaged descriptor still ends in a
  // bounded read with rdata_last.
  logic [8:0]  collect_left, decoded_left;
  logic [2:0]  collect_beats;
  logic        collect_beat;
  logic [8:0]  length_left;                // (length - 1) / 4 for a length in range
  logic        length_short, length_long;  // 60 or less, above 2,000
  logic        rdata_pending;

  assign collect_start = pipe_valid[READ_DELAY] && pipe_first[READ_DELAY];
  assign rdata_valid = !rst && rdata_pending;
  assign collect_beat = pipe_valid[READ_DELAY] || collect_beats != 0;

  // words after the descriptor and the next word, (length - 1) / 4
  always_comb begin
    if (length_short) decoded_left = 9'(MIN_WORDS - 2);
    else if (length_long) decoded_left = 9'(MAX_WORDS - 2);
    else decoded_left = length_left;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_beats <= '0;
      collect_left <= '0;
      length_decode <= 1'b0;
      length_apply <= 1'b0;
      length_known_next <= 1'b0;
      read_length_known <= 1'b0;
      rdata_pending <= 1'b0;
      rdata_last <= 1'b0;
    end else begin
      if (pipe_valid[READ_DELAY]) collect_beats <= 3'(BURST - 1);
      else if (collect_beats != 0) collect_beats <= collect_beats - 1'b1;

      // the descriptor and the next word leave before the count is known
      if (collect_start) collect_left <= 9'h1FF;
      else if (length_decode) collect_left <= decoded_left;
      else if (collect_beat && collect_left != 0) collect_left <= collect_left - 1'b1;

      length_decode <= collect_start;
      length_apply <= length_decode;
      length_known_next <= length_apply;
      if (burst_issue && !cur_write && cur_burst == 0) read_length_known <= 1'b0;
      else if (length_known_next) read_length_known <= 1'b1;

      rdata_pending <= collect_start || collect_beat && collect_left != 0;
      rdata_last <= !collect_start && collect_beat && collect_left == 1;
    end

    if (collect_start) begin
      // The range tests are bit tests for 4 (MIN_WORDS - 2) = 60 and 4 (MAX_WORDS - 1) = 2,000,
      // which map to fewer LUTs than carry chains.
      length_left <= 9'((dq_in[10:0] - 11'd1) >> 2);
      length_short <= dq_in[15:6] == 0 && !(dq_in[5:2] == 4'hF && dq_in[1:0] != 0);
      length_long <= dq_in[15:11] != 0 || dq_in[10:5] == 6'h3F || dq_in[10:4] == 7'h7D && dq_in[3:0] != 0;
      rdata_class <= pipe_class[READ_DELAY];
      rdata_slot <= pipe_slot[READ_DELAY];
    end
    if (length_decode) read_left <= decoded_left;
    if (length_apply) release_words <= 10'(READ_RESERVE - 2) - 10'(read_left);
    rdata <= dq_in;
  end

endmodule
