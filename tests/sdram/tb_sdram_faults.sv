// Scripted SDRAM command driver with one chosen fault, to show each check of the part model firing.
module tb_sdram_faults;

  logic mem_clk;
  tb_clock #(.FREQUENCY_HZ(100.0e6)) clock (.clk(mem_clk));

  logic        cke = 0, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [12:0] address = '0;
  logic [1:0]  bank = '0;
  logic [3:0]  dqm = '1;
  logic [31:0] dq_out = '0;
  logic        dq_enable = 0;
  logic [31:0] dq_in;

  sdram_board board (.*);

  string fault = "none";

  // SCRIPT
  // The script fills one slot per mem_clk cycle before the run starts, and a clocked process
  // plays the slots into the same registers a controller would drive.
  localparam logic [3:0] C_NOP = 4'b0111, C_ACTIVE = 4'b0011, C_READ = 4'b0101, C_WRITE = 4'b0100,
                         C_PRECHARGE = 4'b0010, C_REFRESH = 4'b0001, C_MODE = 4'b0000;

  typedef struct {
    bit          clock_enable;
    logic [3:0]  command;
    logic [1:0]  bank;
    logic [12:0] address;
    bit          drive;
    logic [31:0] data;
    bit          check;              // dq_in must hold expect in this cycle
    logic [31:0] expected;
  } slot_t;

  slot_t slots [$];
  int cursor = 0;                     // next slot for a command
  int capture_delay = 6;              // READ register to dq_in: pad out, CL 3, two edges back in

  function automatic void reach(int index);
    slot_t empty = '{clock_enable: 1, command: C_NOP, default: '0};
    while (slots.size() <= index) slots.push_back(empty);
  endfunction

  function automatic void issue(logic [3:0] command, logic [1:0] to_bank = 0, logic [12:0] to_address = 0);
    reach(cursor);
    slots[cursor].command = command;
    slots[cursor].bank = to_bank;
    slots[cursor].address = to_address;
    cursor++;
  endfunction

  function automatic void idle(int cycles);
    cursor += cycles;
    reach(cursor);
  endfunction

  function automatic logic [31:0] pattern(int b, int row, int column);
    return {4'hC, 2'(b), 12'(row), 9'(column), 5'h15} ^ 32'h1357_9BDF;
  endfunction

  // Write data leaves with the WRITE on its own cycle and the seven after it; a late burst starts one later.
  function automatic void write_burst(logic [1:0] to_bank, int row, int column, bit late = 0, bit precharge = 0);
    int first = cursor + late;
    reach(first + 7);
    for (int i = 0; i < 8; i++) begin
      slots[first + i].drive = 1;
      slots[first + i].data = pattern(to_bank, row, column + i);
    end
    issue(C_WRITE, to_bank, {2'b00, precharge, 1'b0, 9'(column)});
  endfunction

  function automatic void read_burst(logic [1:0] to_bank, int row, int column, bit precharge = 0);
    reach(cursor + capture_delay + 7);
    for (int i = 0; i < 8; i++) begin
      slots[cursor + capture_delay + i].check = 1;
      slots[cursor + capture_delay + i].expected = pattern(to_bank, row, column + i);
    end
    issue(C_READ, to_bank, {2'b00, precharge, 1'b0, 9'(column)});
  endfunction

  function automatic void power_up();
    int wait_cycles = fault == "power_up_wait" ? 5000 : 10050;
    reach(19);
    for (int i = 0; i < 20; i++) begin
      slots[i].clock_enable = 0;
      slots[i].command = 4'b1111;
    end
    cursor = 20;
    idle(wait_cycles);
    issue(C_PRECHARGE, 0, 13'h0400);
    idle(fault == "trp" ? 0 : 1);
    issue(C_REFRESH);
    idle(6);
    if (fault != "power_up_refresh") begin
      issue(C_REFRESH);
      idle(6);
    end
    if (fault == "mode") issue(C_MODE, 0, 13'h0032);
    else if (fault == "cas_latency") issue(C_MODE, 0, 13'h0023);
    else issue(C_MODE, 0, 13'h0033);
    idle(fault == "tmrd" ? 0 : 2);
  endfunction

  function automatic void refresh();
    issue(C_PRECHARGE, 0, 13'h0400);
    idle(2);
    issue(C_REFRESH);
    idle(fault == "trc" ? 2 : 6);
  endfunction

  // One round opens a row in every bank, writes two bursts to each and reads them back.
  function automatic void round(int row);
    bit late;
    for (int b = 0; b < 4; b++) begin
      issue(C_ACTIVE, 2'(b), 13'(row + b));
      if (!(fault == "trrd" && b == 0)) idle(1);
    end
    if (fault == "activate_open_bank") begin
      issue(C_ACTIVE, 2'd1, 13'(row + 1));
      idle(2);
    end
    if (fault == "mode_bank_open") begin
      issue(C_MODE, 0, 13'h0033);
      idle(2);
    end
    if (fault == "trcd") begin
      issue(C_PRECHARGE, 2'd0, 0);
      idle(2);
      issue(C_ACTIVE, 2'd0, 13'(row));
    end
    for (int b = 0; b < 4; b++) begin
      late = fault == "write_data_late" && b == 2;
      write_burst(2'(b), row + b, 0, late);
      idle(late ? 8 : 7);
      write_burst(2'(b), row + b, 8);
      idle(7);
    end
    idle(1);
    if (fault == "read_idle_bank") begin
      issue(C_PRECHARGE, 2'd3, 0);
      idle(2);
    end
    for (int b = 0; b < 4; b++) begin
      read_burst(2'(b), row + b, 0);
      idle(7);
      read_burst(2'(b), row + b, 8);
      idle(7);
    end
    if (fault == "turnaround") begin
      idle(1);
      write_burst(2'd0, row, 16);
      idle(7);
      read_burst(2'd0, row, 16);
      idle(7);
    end else idle(4);
    if (fault == "twr") begin
      write_burst(2'd1, row + 1, 24);
      idle(7);
      issue(C_PRECHARGE, 2'd1, 0);
    end else if (fault == "tras") begin
      issue(C_PRECHARGE, 0, 13'h0400);
      idle(2);
      issue(C_ACTIVE, 2'd2, 13'(row));
      idle(2);
      issue(C_PRECHARGE, 2'd2, 0);
    end else begin
      // auto precharge on the last burst of bank 1
      write_burst(2'd1, row + 1, 24, 0, 1);
      idle(7);
    end
    idle(6);
  endfunction

  // PLAYBACK
  int played = 0;
  int read_errors = 0;
  int compared = 0;

  always @(posedge mem_clk)
    if (played < slots.size()) begin
      cke <= slots[played].clock_enable;
      {cs_n, ras_n, cas_n, we_n} <= slots[played].clock_enable ? {1'b0, slots[played].command[2:0]}
                                                               : 4'b1111;
      if (slots[played].command == 4'b1111) cs_n <= 1;
      bank <= slots[played].bank;
      address <= slots[played].address;
      dq_enable <= slots[played].drive;
      dq_out <= slots[played].data;
      dqm <= slots[played].clock_enable ? 4'h0 : 4'hF;
      if (slots[played].check) begin
        compared++;
        if (dq_in !== slots[played].expected) begin
          if (read_errors < 4)
            $display("FAIL driver read_data at %0.3f us: %h, expected %h", $realtime / 1000.0, dq_in,
                     slots[played].expected);
          read_errors++;
        end
      end
      played <= played + 1;
    end

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault == "read_early") capture_delay = 5;
    power_up();
    for (int r = 0; r < 12; r++) begin
      round(16 * r);
      refresh();
      if (fault == "refresh" && r == 6) idle(20000);
    end
    idle(20);
    wait (played == slots.size());
    board.memory.report();
    $display("check read_data %0d", read_errors);
    $display("compared %0d words, %0d power-up sequences, longest refresh gap %0.2f us", compared,
             board.memory.initializations, board.memory.max_refresh_gap / 1000.0);
    if (board.memory.total_failures() + read_errors == 0) $display("PASS tb_sdram_faults fault %s", fault);
    else $display("FAIL tb_sdram_faults fault %s", fault);
    $finish;
  end

endmodule
