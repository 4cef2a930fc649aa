// Behavioral 8M x 32 SDR SDRAM with the protocol and timing checks of the assumed part.
module sdram_model #(
  parameter string NAME = "sdram",
  parameter real T_RCD = 18.0,
  parameter real T_RP = 18.0,
  parameter real T_RC = 60.0,
  parameter real T_RFC = 60.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RRD = 12.0,
  parameter real T_REFI = 7800.0,
  parameter int  POSTPONED_REFRESHES = 8,
  parameter real T_POWER_UP = 100000.0,
  parameter int  POWER_UP_REFRESHES = 2,
  parameter int  WR_CLOCKS = 2,
  parameter int  MRD_CLOCKS = 2,
  parameter int  CAS_LATENCY = 3,
  parameter int  BURST = 8,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.7,
  parameter real T_LZ = 1.0,
  parameter real T_HZ = 5.4,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic        host_drive     // the controller's data output enable at the pins
);

  // CHECKS
  typedef enum int {
    TRCD, TRP, TRAS, TRC, TWR, TRRD, TMRD, REFRESH, POWER_UP, MODE, CAS, BANK_STATE,
    WRITE_DATA, CONTENTION, INPUT_TIMING, CHECKS
  } check_t;

  localparam string CHECK_NAME [CHECKS] = '{
    "trcd", "trp", "tras", "trc", "twr", "trrd", "tmrd", "refresh", "power_up", "mode",
    "cas_latency", "bank_state", "write_data", "contention", "input_timing"
  };

  int fired [CHECKS];
  localparam int SHOWN = 4;           // messages printed per check

  function automatic void fail(check_t check, string what);
    if (fired[check] < SHOWN)
      $display("FAIL %s %s at %0.3f us: %s", NAME, CHECK_NAME[check], $realtime / 1000.0, what);
    fired[check]++;
  endfunction

  function automatic int total_failures();
    int sum = 0;
    for (int i = 0; i < CHECKS; i++) sum += fired[i];
    return sum;
  endfunction

  function automatic void report();
    for (int i = 0; i < CHECKS; i++) $display("check %s %0d", CHECK_NAME[i], fired[i]);
  endfunction

  // COMMANDS
  typedef enum logic [3:0] {
    INHIBIT = 4'b1111, NOP = 4'b0111, ACTIVE = 4'b0011, READ = 4'b0101, WRITE = 4'b0100,
    TERMINATE = 4'b0110, PRECHARGE = 4'b0010, REFRESH_COMMAND = 4'b0001, MODE_SET = 4'b0000
  } command_t;

  localparam real NEVER = -1.0e12;
  localparam real SLACK = 0.001;

  // STATE
  typedef enum int {WAITING, PRECHARGED, READY} phase_t;
  phase_t phase = WAITING;
  real power_start = NEVER;
  bit seen_nop = 0;
  int init_refreshes = 0;
  bit init_mode = 0;
  int initializations = 0;            // power-up sequences completed
  int restarts = 0;                   // CKE dropped after power-up

  int mode_latency = CAS_LATENCY;
  int mode_burst = BURST;

  bit       open_row [4];
  logic [11:0] row_of [4];
  real      activated_at [4];
  real      precharged_at [4];
  longint   last_write_edge [4];
  longint   auto_precharge_edge [4];  // -1 when none is scheduled

  real last_activate = NEVER;
  real last_refresh = NEVER;
  real last_mode = NEVER;
  longint mode_edge = -100;
  real max_refresh_gap = 0.0;
  real refresh_epoch = NEVER;         // start of the refresh account, at the end of power-up
  longint refreshes_since = 0;
  longint max_owed = 0;
  bit refresh_late = 0;

  longint edge_number = 0;
  real edge_time = NEVER;
  real period = 10.0;

  longint commands [16];

  function automatic longint refresh_count();
    return commands[REFRESH_COMMAND];
  endfunction
  longint words_read = 0, words_written = 0;
  longint hidden_activates = 0;       // opened while a burst held the data bus

  // STORAGE
  logic [31:0] storage [int unsigned];

  function automatic int unsigned location(logic [1:0] bank, logic [11:0] row, logic [8:0] column);
    return {bank, row, column};
  endfunction

  // Never-written words read as a pattern of their address, so a stale read never matches real data.
  function automatic logic [31:0] peek(logic [1:0] bank, logic [11:0] row, logic [8:0] column);
    int unsigned key = location(bank, row, column);
    if (storage.exists(key)) return storage[key];
    return {9'h1A5, key[22:0]};
  endfunction

  function automatic void poke(logic [1:0] bank, logic [11:0] row, logic [8:0] column, logic [31:0] word);
    storage[location(bank, row, column)] = word;
  endfunction

  function automatic bit written(logic [1:0] bank, logic [11:0] row, logic [8:0] column);
    return storage.exists(location(bank, row, column));
  endfunction

  // BURSTS
  logic [31:0] out_word [longint];    // read data, by the edge on which it is valid
  logic [3:0]  out_mask [longint];    // bytes masked by DQM two edges earlier
  logic [1:0]  write_bank;
  logic [11:0] write_row;
  logic [8:0]  write_column;
  int          write_left = 0;
  longint      write_end = -1;

  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;
  wire         model_drive = |drive_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign dq[8 * lane +: 8] = drive_enable[lane] ? drive_value[8 * lane +: 8] : 8'bz;
  end

  function automatic void cancel_reads(longint from);
    longint edges [$];
    foreach (out_word[e]) if (e >= from) edges.push_back(e);
    foreach (edges[i]) begin
      out_word.delete(edges[i]);
      out_mask.delete(edges[i]);
    end
  endfunction

  function automatic void since(check_t check, real then, real limit, string what);
    real gap = edge_time - then;
    if (gap + SLACK < limit) fail(check, $sformatf("%s %0.1f ns later, needs %0.1f ns", what, gap, limit));
  endfunction

  function automatic void mode_spacing(string what);
    if (edge_number - mode_edge < MRD_CLOCKS)
      fail(TMRD, $sformatf("%s %0d clocks after the mode set", what, edge_number - mode_edge));
  endfunction

  function automatic void close_bank(int bank, real at, string what);
    if (at - activated_at[bank] + SLACK < T_RAS)
      fail(TRAS, $sformatf("%s of bank %0d %0.1f ns after its activate", what, bank, at - activated_at[bank]));
    open_row[bank] = 0;
    precharged_at[bank] = at;
    auto_precharge_edge[bank] = -1;
  endfunction

  function automatic void precharge(int bank);
    if (auto_precharge_edge[bank] >= 0)
      fail(BANK_STATE, $sformatf("precharge of bank %0d with its auto precharge pending", bank));
    if (!open_row[bank]) begin
      precharged_at[bank] = edge_time;
      return;
    end
    if (edge_number - last_write_edge[bank] < WR_CLOCKS)
      fail(TWR, $sformatf("precharge of bank %0d %0d clocks after its last write data", bank,
                          edge_number - last_write_edge[bank]));
    close_bank(bank, edge_time, "precharge");
  endfunction

  function automatic bit all_idle(string what);
    for (int bank = 0; bank < 4; bank++) begin
      if (open_row[bank]) begin
        fail(BANK_STATE, $sformatf("%s with bank %0d open", what, bank));
        return 0;
      end
      since(TRP, precharged_at[bank], T_RP, $sformatf("%s, bank %0d precharged", what, bank));
    end
    return 1;
  endfunction

  // A READ or WRITE must find its bank open, past tRCD and without an auto precharge pending.
  function automatic bit column_access(int bank, string what);
    if (!open_row[bank]) begin
      fail(BANK_STATE, $sformatf("%s to idle bank %0d", what, bank));
      return 0;
    end
    if (auto_precharge_edge[bank] >= 0) begin
      fail(BANK_STATE, $sformatf("%s to bank %0d with its auto precharge pending", what, bank));
      return 0;
    end
    since(TRCD, activated_at[bank], T_RCD, $sformatf("%s to bank %0d, activate", what, bank));
    return 1;
  endfunction

  function automatic void restart();
    restarts++;
    phase = WAITING;
    power_start = edge_time;
    seen_nop = 0;
    init_refreshes = 0;
    init_mode = 0;
    refresh_late = 0;
    write_left = 0;
    cancel_reads(0);
    storage.delete();
  endfunction

  function automatic void decode(command_t command);
    int bank = ba;
    string what;
    commands[command]++;

    // power-up order
    if (phase == WAITING) begin
      if (command == NOP || command == INHIBIT) begin
        seen_nop = 1;
        return;
      end
      if (command == PRECHARGE && a[10]) begin
        if (edge_time - power_start + SLACK < T_POWER_UP)
          fail(POWER_UP, $sformatf("precharge all %0.1f us after power-up, needs %0.1f us",
                                   (edge_time - power_start) / 1000.0, T_POWER_UP / 1000.0));
        if (!seen_nop) fail(POWER_UP, "precharge all without a NOP and CKE high before it");
        phase = PRECHARGED;
      end else begin
        fail(POWER_UP, $sformatf("command %b before the power-up precharge", command));
        return;
      end
    end else if (phase == PRECHARGED && (command == ACTIVE || command == READ || command == WRITE)) begin
      fail(POWER_UP, $sformatf("command %b with %0d of %0d refreshes and mode %s", command, init_refreshes,
                               POWER_UP_REFRESHES, init_mode ? "set" : "not set"));
    end

    case (command)
      NOP, INHIBIT: ;

      ACTIVE: begin
        what = $sformatf("activate of bank %0d", bank);
        mode_spacing(what);
        if (open_row[bank]) fail(BANK_STATE, $sformatf("%s, which is open", what));
        since(TRP, precharged_at[bank], T_RP, $sformatf("%s, precharge", what));
        since(TRC, activated_at[bank], T_RC, $sformatf("%s, its own activate", what));
        since(TRC, last_refresh, T_RFC, $sformatf("%s, refresh", what));
        since(TRRD, last_activate, T_RRD, $sformatf("%s, activate of another bank", what));
        if (a[12]) fail(BANK_STATE, $sformatf("%s with row bit 12 set", what));
        if (write_left > 0 || out_word.size() > 0) hidden_activates++;
        open_row[bank] = 1;
        row_of[bank] = a[11:0];
        activated_at[bank] = edge_time;
        last_activate = edge_time;
      end

      READ: begin
        what = $sformatf("read of bank %0d", bank);
        mode_spacing(what);
        if (column_access(bank, what)) begin
          cancel_reads(edge_number + mode_latency);
          if (write_left > 0) write_left = 0;
          for (int i = 0; i < mode_burst; i++) begin
            logic [8:0] column = {a[8:3], a[2:0] + 3'(i)};
            out_word[edge_number + mode_latency + i] = peek(2'(bank), row_of[bank], column);
            out_mask[edge_number + mode_latency + i] = '0;
          end
          if (a[10]) auto_precharge_edge[bank] = edge_number + mode_burst;
        end
      end

      WRITE: begin
        what = $sformatf("write of bank %0d", bank);
        mode_spacing(what);
        if (column_access(bank, what)) begin
          cancel_reads(edge_number);
          write_bank = 2'(bank);
          write_row = row_of[bank];
          write_column = a[8:0];
          write_left = mode_burst;
          if (a[10]) auto_precharge_edge[bank] = edge_number + mode_burst - 1 + WR_CLOCKS;
        end
      end

      TERMINATE: begin
        write_left = 0;
        cancel_reads(edge_number + mode_latency);
      end

      PRECHARGE: begin
        mode_spacing("precharge");
        if (a[10]) for (int b = 0; b < 4; b++) precharge(b);
        else precharge(bank);
        if (write_left > 0 && (a[10] || write_bank == bank)) write_left = 0;
      end

      REFRESH_COMMAND: begin
        mode_spacing("refresh");
        if (all_idle("refresh")) begin
          since(TRC, last_refresh, T_RFC, "refresh, refresh");
          for (int b = 0; b < 4; b++) since(TRC, activated_at[b], T_RC, $sformatf("refresh, activate of bank %0d", b));
        end
        if (phase == READY && last_refresh > NEVER && edge_time - last_refresh > max_refresh_gap)
          max_refresh_gap = edge_time - last_refresh;
        last_refresh = edge_time;
        if (phase == READY) refreshes_since++;
        if (phase == PRECHARGED) init_refreshes++;
      end

      MODE_SET: begin
        mode_spacing("mode set");
        void'(all_idle("mode set"));
        if (a[2:0] != 3'd3 || a[3] || a[9] || a[8:7] != 2'd0 || a[12:10] != 3'd0)
          fail(MODE, $sformatf("mode register %h, needs bursts of eight, sequential, burst writes", a));
        if (a[6:4] != 3'(CAS_LATENCY))
          fail(CAS, $sformatf("mode register sets CAS latency %0d, the part needs %0d at 100 MHz",
                              a[6:4], CAS_LATENCY));
        mode_latency = CAS_LATENCY;
        mode_burst = BURST;
        last_mode = edge_time;
        mode_edge = edge_number;
        if (phase == PRECHARGED) init_mode = 1;
      end

      default: fail(BANK_STATE, $sformatf("unknown command %b", command));
    endcase

    if (phase == PRECHARGED && init_refreshes >= POWER_UP_REFRESHES && init_mode) begin
      phase = READY;
      initializations++;
      refresh_epoch = edge_time;
      refreshes_since = 0;
    end
  endfunction

  // CLOCK EDGE
  always @(posedge clk) begin
    command_t command;
    logic [31:0] word;
    logic [31:0] value;
    if (edge_time > NEVER) period = $realtime - edge_time;
    edge_time = $realtime;
    edge_number++;
    if (power_start == NEVER) power_start = edge_time;

    // scheduled auto precharges
    for (int b = 0; b < 4; b++)
      if (auto_precharge_edge[b] >= 0 && auto_precharge_edge[b] <= edge_number)
        close_bank(b, edge_time, "auto precharge");

    if (!cke) begin
      if (phase != WAITING) restart();
    end else begin
      command = command_t'(cs_n ? 4'b1111 : {1'b0, ras_n, cas_n, we_n});
      decode(command);
    end

    // write data of this edge
    if (write_left > 0 && cke) begin
      value = dq;
      if (!host_drive && dqm != 4'hF)
        fail(WRITE_DATA, $sformatf("write data edge %0d of %0d with the bus undriven and DQM %b",
                                   mode_burst - write_left + 1, mode_burst, dqm));
      word = peek(write_bank, write_row, write_column);
      for (int lane = 0; lane < 4; lane++) if (!dqm[lane]) word[8 * lane +: 8] = value[8 * lane +: 8];
      if (dqm != 4'hF) begin
        storage[location(write_bank, write_row, write_column)] = word;
        last_write_edge[write_bank] = edge_number;
        words_written++;
      end
      write_column[2:0]++;
      write_left--;
    end

    // refresh and row open limits
    // One refresh is owed every T_REFI from the end of power-up, and up to POSTPONED_REFRESHES
    // may be owed at a time. Refreshes pulled in earn at most as many intervals of credit.
    if (phase == READY) begin
      longint required, owed;
      required = longint'($floor((edge_time - refresh_epoch) / T_REFI));
      if (refreshes_since > required + POSTPONED_REFRESHES) refreshes_since = required + POSTPONED_REFRESHES;
      owed = required - refreshes_since;
      if (owed > max_owed) max_owed = owed;
      if (owed > POSTPONED_REFRESHES && !refresh_late)
        fail(REFRESH, $sformatf("%0d refreshes owed at %0.2f us a refresh, the last %0.2f us ago", owed,
                                T_REFI / 1000.0, (edge_time - last_refresh) / 1000.0));
      refresh_late = owed > POSTPONED_REFRESHES;
    end
    for (int b = 0; b < 4; b++)
      if (phase != WAITING && open_row[b] && edge_time - activated_at[b] > T_RAS_MAX) begin
        fail(TRAS, $sformatf("bank %0d open for more than %0.1f us", b, T_RAS_MAX / 1000.0));
        activated_at[b] = edge_time;
      end

    // read DQM masks the word two edges later
    if (out_word.exists(edge_number + 2)) out_mask[edge_number + 2] = dqm;

    // drive windows of the words due at this edge and the next
    if (out_word.exists(edge_number)) words_read++;
    schedule_output(edge_number);
  end

  task automatic schedule_output(longint now);
    bit current = out_word.exists(now);
    bit next = out_word.exists(now + 1);
    logic [31:0] next_word = next ? out_word[now + 1] : '0;
    logic [3:0] next_enable = next ? ~out_mask[now + 1] : 4'h0;
    logic [31:0] junk = current ? ~out_word[now] : 32'h5A5A_5A5A;
    if (out_word.exists(now - 4)) begin
      out_word.delete(now - 4);
      out_mask.delete(now - 4);
    end
    fork
      begin
        if (current) begin
          #(T_OH);
          drive_value = junk;
          if (!next) begin
            #(T_HZ - T_OH);
            drive_enable = '0;
          end
        end else if (next) begin
          #(T_LZ);
          drive_value = ~next_word;
          drive_enable = next_enable;
        end else if (drive_enable != 0) begin
          // a burst cut short by a restart or a new command
          #(T_HZ);
          drive_enable = '0;
        end
      end
      begin
        if (next) begin
          #(T_AC);
          drive_value = next_word;
          drive_enable = next_enable;
        end
      end
    join_none
  endtask

  // INPUT TIMING
  real last_input_change = NEVER;

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    if (edge_time > NEVER && $realtime - edge_time + SLACK < T_IH)
      fail(INPUT_TIMING, $sformatf("command or address changed %0.2f ns after the clock edge", $realtime - edge_time));
    last_input_change = $realtime;
  end

  always @(posedge clk)
    if (cke && last_input_change > NEVER && $realtime - last_input_change + SLACK < T_IS)
      fail(INPUT_TIMING, $sformatf("command or address changed %0.2f ns before the clock edge",
                                   $realtime - last_input_change));

  // CONTENTION
  always @(host_drive or model_drive)
    if (host_drive && model_drive) fail(CONTENTION, "the controller and the SDRAM both drive the data bus");

  initial begin
    for (int b = 0; b < 4; b++) begin
      open_row[b] = 0;
      activated_at[b] = NEVER;
      precharged_at[b] = NEVER;
      last_write_edge[b] = -100;
      auto_precharge_edge[b] = -1;
    end
    for (int i = 0; i < CHECKS; i++) fired[i] = 0;
  end

endmodule
