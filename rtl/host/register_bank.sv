// Host registers, the counter bank and the interrupt line.
module register_bank #(
  parameter int PROFILE_COUNT = downpour_pkg::PROFILES,
  parameter int SECOND_CYCLES = downpour_pkg::CORE_HZ,
  parameter int HOLD_TICKS = 25             // frame ticks of the mode hold, 3 to 3.125 ms
) (
  input  logic        clk,
  input  logic        rst,

  // REGISTER BUS
  input  logic        bus_read,
  input  logic        bus_write,
  input  logic [14:0] bus_address,
  input  logic [31:0] bus_wdata,
  output logic        bus_rdata_valid,
  output logic [31:0] bus_rdata,

  // SYSTEM
  output logic [6:0]  domain_reset,
  output logic        int_n,
  output logic        second_tick,
  input  logic [3:0]  system_status,

  // EVENTS
  input  logic        circuit_alarm_event,
  input  logic        step_event,
  input  logic        refuse_event,
  input  logic        table_error,
  input  logic        mismatch_change,
  input  logic        link_down,
  input  logic        modem_link_up,
  input  logic        lof_event,
  input  logic        queue_drop_event,

  // PROFILES AND HANDSHAKE
  input  logic        frame_tick,
  input  logic [31:0] frame_count,
  input  logic [3:0]  cur_profile,
  input  logic [3:0]  nxt_profile,
  input  logic        ann,
  input  logic        confirm_outstanding,
  input  logic [3:0]  receive_profile,
  input  logic [15:0] switch_low,           // low half of the switch frame
  input  logic [15:0] steps_taken,
  input  logic [15:0] steps_refused,
  input  logic [PROFILE_COUNT-1:0][12:0] payload_bytes,
  output logic        force_valid,
  output logic [3:0]  force_profile,
  input  logic        force_waiting,

  // RUN LISTS
  output logic        list_unlock,
  output logic        list_lock,
  output logic [3:0]  list_select,
  output logic        entry_write,
  output logic [3:0]  entry_profile,
  output logic [8:0]  entry_index,
  output logic [17:0] entry_data,
  output logic [12:0] entry_read_address,   // {profile, index}, data one cycle later
  input  logic [17:0] entry_read_data,
  input  logic [9:0]  unu_mask,
  input  logic [9:0]  open_mask,
  input  logic [9:0]  mismatch_reported,
  input  logic [9:0]  in_use,
  input  logic [PROFILE_COUNT-1:0] list_valid,
  input  logic        check_failed,
  input  logic [PROFILE_COUNT-1:0][15:0] list_crc,
  input  logic [PROFILE_COUNT-1:0][15:0] far_crc,

  // CIRCUITS
  output logic [15:0] circuit_enable,       // as given to the recovery channel
  output logic [15:0] circuit_mode,
  output logic [15:0] circuit_framing,
  input  logic [15:0][10:0] circuit_status,
  input  logic [15:0][31:0] circuit_freq,
  input  logic [15:0][31:0] circuit_error,
  input  logic [15:0][4:0]  egress_status,
  input  logic [15:0] alarm_change,
  input  logic [15:0] service_fault,

  // ETHERNET
  output logic [1:0][2:0] port_class,
  output logic [23:0] pcp_map,
  output logic [191:0] dscp_map,
  output logic [7:0][5:0] class_threshold,
  output logic        mdio_command_valid,
  output logic        mdio_command_write,
  output logic [4:0]  mdio_command_phy,
  output logic [4:0]  mdio_command_register,
  output logic [15:0] mdio_command_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,
  output logic [1:0]  phy_reset_n,
  input  logic [14:0] total_slots,
  input  logic        rings_ready,
  input  logic [7:0][11:0] ring_used,

  // COUNTER STREAMS
  input  logic [6:0]        count_valid,
  output logic [6:0]        count_ready,
  input  logic [6:0][8:0]   count_index,
  input  logic [6:0][15:0]  count_amount
);

  localparam logic [31:0] DEVICE_ID = 32'h444E5054;
  localparam logic [31:0] VERSION = {16'h0001, 8'h00, 8'(PROFILE_COUNT)};
  localparam logic [9:0] EXISTS = 10'((1 << PROFILE_COUNT) - 1);
  localparam logic [10:0] STATUS_FIELDS = 11'h71F;  // bits 5 to 7 read 0

  localparam logic [14:0] ADDRESS_SCRATCH = 15'h0002;
  localparam logic [14:0] ADDRESS_DOMAIN_RESET = 15'h0003;
  localparam logic [14:0] ADDRESS_INT_STATUS = 15'h0004;
  localparam logic [14:0] ADDRESS_INT_ENABLE = 15'h0005;
  localparam logic [14:0] ADDRESS_SNAPSHOT = 15'h0006;
  localparam logic [14:0] ADDRESS_CIRCUIT_EVENT = 15'h0008;
  localparam logic [14:0] ADDRESS_PROFILE_FORCE = 15'h0011;
  localparam logic [14:0] ADDRESS_LIST_CONTROL = 15'h0020;
  localparam logic [14:0] ADDRESS_LIST_CRC = 15'h0028;
  localparam logic [14:0] ADDRESS_PROFILE_BYTES = 15'h0040;
  localparam logic [7:0]  ADDRESS_PCP_MAP = 8'h02;
  localparam logic [7:0]  ADDRESS_MDIO_COMMAND = 8'h20;
  localparam logic [7:0]  ADDRESS_PHY_CONTROL = 8'h22;

  // WRITES
  logic write_system, write_ethernet;
  logic [14:0] address;
  logic [31:0] data;

  assign address = bus_address;
  assign data = bus_wdata;
  assign write_system = bus_write && address[14:8] == '0;
  assign write_ethernet = bus_write && address[14:8] == 7'h04;

  logic [31:0] scratch, circuit_event;
  logic [8:0]  int_status, int_enable, events;
  logic [3:0]  force_last;
  logic [3:0]  list_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
      domain_reset <= '0;
      int_status <= '0;
      int_enable <= '0;
      circuit_event <= '0;
      force_last <= '0;
      list_unlock <= 1'b0;
      list_lock <= 1'b0;
      list_last <= '0;
      entry_write <= 1'b0;
    end else begin
      list_unlock <= 1'b0;
      list_lock <= 1'b0;
      entry_write <= 1'b0;

      // a status bit set by an event in the cycle of its clear stays set
      int_status <= (int_status & ~(write_system && address[7:0] == ADDRESS_INT_STATUS[7:0] ? data[8:0] : 9'd0))
                    | events;
      circuit_event <= (circuit_event & ~(write_system && address[7:0] == ADDRESS_CIRCUIT_EVENT[7:0] ? data : 32'd0))
                       | {service_fault, alarm_change};

      if (write_system)
        case (address[7:0])
          ADDRESS_SCRATCH[7:0]: scratch <= data;
          ADDRESS_DOMAIN_RESET[7:0]: domain_reset <= data[6:0];
          ADDRESS_INT_ENABLE[7:0]: int_enable <= data[8:0];
          ADDRESS_PROFILE_FORCE[7:0]: force_last <= data[3:0];
          ADDRESS_LIST_CONTROL[7:0]: begin
            list_last <= data[3:0];
            list_select <= data[3:0];
            list_unlock <= data[8];
            list_lock <= data[9];
          end
          default: ;
        endcase

      if (bus_write && address[14]) begin
        entry_write <= 1'b1;
        {entry_profile, entry_index} <= address[12:0];
        entry_data <= data[17:0];
      end
    end
  end

  // HOST FORCE
  // The force goes to the handshake in the cycle of its bus write, which is the cycle in which it
  // meets a modem request.
  assign force_valid = write_system && address[7:0] == ADDRESS_PROFILE_FORCE[7:0] && data[8];
  assign force_profile = data[3:0];

  // CIRCUIT CONFIGURATION AND MODE HOLD
  // A write that changes the mode restarts the circuit's hold, enabled or not, because a loop
  // enabled early after a mode change winds up.
  logic [15:0]      config_enable, hold;
  logic [15:0][4:0] hold_left;
  logic             write_config;
  logic [3:0]       circuit;

  assign write_config = bus_write && address[14:4] == 11'h010;
  assign circuit = address[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      config_enable <= '1;
      circuit_mode <= '0;
      circuit_framing <= '1;
      hold_left <= '0;
    end else begin
      for (int c = 0; c < 16; c++)
        if (frame_tick && hold[c]) hold_left[c] <= hold_left[c] - 5'd1;
      if (write_config) begin
        config_enable[circuit] <= data[0];
        circuit_mode[circuit] <= data[1];
        circuit_framing[circuit] <= data[2];
        if (data[1] != circuit_mode[circuit]) hold_left[circuit] <= 5'(HOLD_TICKS);
      end
    end
  end

  always_comb
    for (int c = 0; c < 16; c++) hold[c] = hold_left[c] != '0;

  assign circuit_enable = config_enable & ~hold;

  // ETHERNET CONFIGURATION
  logic       mdio_go, mdio_issued, mdio_busy_last, mdio_done;
  logic [1:0] phy_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_class <= '0;
      pcp_map <= 24'hFAC688;
      for (int i = 0; i < 8; i++) dscp_map[24 * i +: 24] <= 24'h249249 * 24'(i);
      for (int c = 0; c < 8; c++) class_threshold[c] <= c == 7 ? 6'd32 : 6'(16 + 2 * c);
      phy_hold <= '0;
    end else if (write_ethernet) begin
      if (address[7:1] == 7'h00) port_class[address[0]] <= data[2:0];
      if (address[7:0] == ADDRESS_PCP_MAP) pcp_map <= data[23:0];
      for (int i = 0; i < 8; i++)
        if (address[7:0] == 8'h08 + 8'(i)) dscp_map[24 * i +: 24] <= data[23:0];
      if (address[7:3] == 5'h02 && data >= 32'd1 && data <= 32'd32) class_threshold[address[2:0]] <= data[5:0];
      if (address[7:0] == ADDRESS_PHY_CONTROL) phy_hold <= data[1:0];
    end
  end

  assign phy_reset_n = rst ? 2'b00 : ~phy_hold;

  // MDIO COMMAND
  // A command is issued once the master is idle, and the transaction ends when busy falls after
  // it. A write to MDIO_COMMAND while go reads 1 is ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      mdio_go <= 1'b0;
      mdio_issued <= 1'b0;
      mdio_busy_last <= 1'b0;
      mdio_command_valid <= 1'b0;
      mdio_command_write <= 1'b0;
      mdio_command_phy <= '0;
      mdio_command_register <= '0;
      mdio_command_data <= '0;
    end else begin
      mdio_busy_last <= mdio_busy;
      mdio_command_valid <= mdio_go && !mdio_issued && !mdio_busy;
      if (mdio_go && !mdio_issued && !mdio_busy) mdio_issued <= 1'b1;
      if (mdio_done) mdio_go <= 1'b0;
      if (write_ethernet && address[7:0] == ADDRESS_MDIO_COMMAND && !mdio_go) begin
        {mdio_command_write, mdio_command_phy, mdio_command_register, mdio_command_data} <= data[26:0];
        mdio_go <= data[31];
        mdio_issued <= 1'b0;
      end
    end
  end

  assign mdio_done = mdio_go && mdio_issued && mdio_busy_last && !mdio_busy;

  // INTERRUPTS
  logic [1:0] link_last;
  logic       link_primed;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_last <= '0;
      link_primed <= 1'b0;
      int_n <= 1'b1;
    end else begin
      link_last <= {link_down, modem_link_up};
      link_primed <= 1'b1;
      int_n <= (int_status & int_enable) == 0;
    end
  end

  assign events = {mdio_done,
                   queue_drop_event,
                   lof_event,
                   link_primed && link_last != {link_down, modem_link_up},
                   mismatch_change,
                   table_error,
                   refuse_event,
                   step_event,
                   circuit_alarm_event || alarm_change != '0 || service_fault != '0};

  // SECONDS
  localparam int PRESCALE_BITS = $clog2(SECOND_CYCLES);
  logic [PRESCALE_BITS-1:0] prescale;
  logic [31:0] seconds;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      seconds <= '0;
      second_tick <= 1'b0;
    end else begin
      second_tick <= prescale == PRESCALE_BITS'(SECOND_CYCLES - 1);
      if (prescale == PRESCALE_BITS'(SECOND_CYCLES - 1)) begin
        prescale <= '0;
        seconds <= seconds + 32'd1;
      end else prescale <= prescale + 1'b1;
    end
  end

  // COUNTER BANK
  // Live counters and read copies in two block RAMs, with a per-counter epoch in place of a
  // copy cycle.
  logic        counter_read, snapshot;
  logic [31:0] counter_data;

  assign counter_read = bus_read && bus_address[14:9] == 6'h01;
  assign snapshot = write_system && address[7:0] == ADDRESS_SNAPSHOT[7:0] && data[0];

  localparam int CHANNELS = 7;
  localparam int CHANNEL_BITS = 3;
  localparam int EPOCH_BITS = 3;

  typedef enum logic [1:0] {NONE, INCREMENT, SWEEP, READ} operation_t;

  typedef struct packed {
    logic [EPOCH_BITS-1:0] epoch;
    logic [31:0]           value;
  } live_t;

  // A result on its way into the RAMs, kept for three cycles for the bypass.
  typedef struct packed {
    logic       write;
    logic [8:0] index;
    live_t      live;
    logic       flush;                        // the old value goes to the read copy
    logic [31:0] copy;
  } result_t;

  // CLEAR AFTER RESET
  // Increments wait and reads return 0 for the 512 cycles the clear takes.
  logic       clearing;
  logic [8:0] clear_index;

  always_ff @(posedge clk)
    if (rst) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 9'd1;
      if (clear_index == 9'd511) clearing <= 1'b0;
    end

  // EPOCH AND SWEEP
  // A SNAPSHOT advances the epoch. A counter whose epoch is older has not moved since, so its
  // live value is its copy until the sweep or its next increment moves it into the copy RAM.
  logic [EPOCH_BITS-1:0] epoch;
  logic [9:0]            sweep_left;
  logic [8:0]            sweep_index;
  logic                  sweep_turn;

  // SLOT
  // One operation a cycle: a host read first, then the sweep and the increments in turn. The
  // channels are granted here rather than through counter_merge, because an increment must enter
  // the pipeline in the cycle it is taken, so that it carries the epoch of that cycle and no later
  // operation on its counter can overtake it.
  logic                    grant_sweep, grant_increment;
  logic [CHANNEL_BITS-1:0] last_channel, pick;
  logic                    found;
  int                      candidate;

  always_comb begin
    found = 1'b0;
    pick = last_channel;
    candidate = 0;
    for (int k = 1; k <= CHANNELS; k++) begin
      candidate = int'(last_channel) + k;
      if (candidate >= CHANNELS) candidate -= CHANNELS;
      if (!found && count_valid[candidate]) begin
        found = 1'b1;
        pick = CHANNEL_BITS'(candidate);
      end
    end
  end

  assign grant_sweep = !counter_read && !clearing && sweep_left != '0 && (!found || sweep_turn);
  assign grant_increment = !counter_read && !clearing && found && !grant_sweep;
  assign count_ready = grant_increment ? CHANNELS'(1) << pick : '0;

  operation_t            issue_operation;
  logic [8:0]            issue_index;
  logic [15:0]           issue_amount;
  logic [EPOCH_BITS-1:0] issue_epoch;
  logic                  issue_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
      sweep_left <= '0;
      sweep_index <= '0;
      sweep_turn <= 1'b0;
      last_channel <= CHANNEL_BITS'(CHANNELS - 1);
      issue_operation <= NONE;
    end else begin
      if (snapshot) epoch <= epoch + 1'b1;
      if (grant_sweep) sweep_index <= sweep_index + 9'd1;
      if (snapshot) sweep_left <= 10'd512;
      else if (grant_sweep) sweep_left <= sweep_left - 10'd1;
      sweep_turn <= grant_increment;
      if (grant_increment) last_channel <= pick;

      // An increment taken in the SNAPSHOT cycle belongs to the old epoch, and a read issued in
      // it already sees the new one.
      if (counter_read) issue_operation <= READ;
      else if (grant_sweep) issue_operation <= SWEEP;
      else if (grant_increment) issue_operation <= INCREMENT;
      else issue_operation <= NONE;
      issue_epoch <= counter_read && snapshot ? epoch + 1'b1 : epoch;
    end
    issue_index <= counter_read ? bus_address[8:0] : grant_sweep ? sweep_index : count_index[pick];
    issue_amount <= grant_increment ? count_amount[pick] : '0;
    issue_zero <= clearing;
  end

  // RAMS
  live_t       live_ram [512];
  logic [31:0] copy_ram [512];
  live_t       live_out;
  logic [31:0] copy_out;
  result_t     result, result_late, result_oldest;
  logic        live_write, copy_write;
  logic [8:0]  live_address, copy_address;
  live_t       live_data;
  logic [31:0] copy_data;

  assign live_write = clearing || result.write;
  assign live_address = clearing ? clear_index : result.index;
  assign live_data = clearing ? '0 : result.live;
  assign copy_write = clearing || result.flush;
  assign copy_address = clearing ? clear_index : result.index;
  assign copy_data = clearing ? '0 : result.copy;

  always_ff @(posedge clk) begin
    if (live_write) live_ram[live_address] <= live_data;
    live_out <= live_ram[issue_index];
  end

  always_ff @(posedge clk) begin
    if (copy_write) copy_ram[copy_address] <= copy_data;
    copy_out <= copy_ram[issue_index];
  end

  // FETCH
  operation_t            fetch_operation;
  logic [8:0]            fetch_index, lookup_index;
  logic [15:0]           fetch_amount, lookup_amount;
  logic [EPOCH_BITS-1:0] fetch_epoch, lookup_epoch;
  logic                  fetch_zero, lookup_zero;
  operation_t            lookup_operation;
  live_t                 fetch_live;
  logic [31:0]           fetch_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_operation <= NONE;
      fetch_operation <= NONE;
    end else begin
      lookup_operation <= issue_operation;
      fetch_operation <= lookup_operation;
    end
    {lookup_index, lookup_amount, lookup_epoch, lookup_zero} <= {issue_index, issue_amount, issue_epoch, issue_zero};
    {fetch_index, fetch_amount, fetch_epoch, fetch_zero} <= {lookup_index, lookup_amount, lookup_epoch, lookup_zero};
    fetch_live <= live_out;
    fetch_copy <= copy_out;
  end

  // BYPASS
  // The RAM word misses the three results issued just before it, the oldest of them because
  // it is written in the cycle the RAM is read. The newest matching result wins.
  live_t       current;
  logic [31:0] current_copy;

  logic [2:0] live_hit, copy_hit;           // bit 0 for the newest result

  assign live_hit = {result_oldest.write && result_oldest.index == fetch_index,
                     result_late.write && result_late.index == fetch_index,
                     result.write && result.index == fetch_index};
  assign copy_hit = {result_oldest.flush && result_oldest.index == fetch_index,
                     result_late.flush && result_late.index == fetch_index,
                     result.flush && result.index == fetch_index};

  always_comb begin
    current = fetch_live;
    if (live_hit[2]) current = result_oldest.live;
    if (live_hit[1]) current = result_late.live;
    if (live_hit[0]) current = result.live;

    current_copy = fetch_copy;
    if (copy_hit[2]) current_copy = result_oldest.copy;
    if (copy_hit[1]) current_copy = result_late.copy;
    if (copy_hit[0]) current_copy = result.copy;
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
      result_late <= '0;
      result_oldest <= '0;
      counter_data <= '0;
    end else begin
      result.write <= fetch_operation == INCREMENT || fetch_operation == SWEEP;
      result.flush <= (fetch_operation == INCREMENT || fetch_operation == SWEEP) && current.epoch != fetch_epoch;
      result.index <= fetch_index;
      result.live <= {fetch_epoch, current.value + 32'(fetch_amount)};
      result.copy <= current.value;
      result_late <= result;
      result_oldest <= result_late;

      if (fetch_operation == READ)
        counter_data <= fetch_zero ? '0 : current.epoch == fetch_epoch ? current_copy : current.value;
    end
  end

  // READS
  // Five stages: address, register select, list entry, counter word, output. The counter bank
  // answers in the fourth, whatever the increment load, because a read takes its slot first.
  // Each group of registers takes the address in a register of its own and selects into its own
  // word, so the read address does not fan out across the die to one wide multiplexer.
  logic [3:0]  read_stage;
  logic [14:0] read_address;
  (* keep *) logic [7:0] system_address, ethernet_address, circuit_address;
  logic [31:0] system_word, ethernet_word, circuit_word, held, held_late;

  assign entry_read_address = read_address[12:0];

  always_ff @(posedge clk) begin
    if (rst) read_stage <= '0;
    else read_stage <= {read_stage[2:0], bus_read};
    bus_rdata_valid <= !rst && read_stage[3];

    if (bus_read) begin
      read_address <= bus_address;
      system_address <= bus_address[7:0];
      ethernet_address <= bus_address[7:0];
      circuit_address <= bus_address[7:0];
    end
    if (read_stage[0]) begin
      system_word <= system_value();
      ethernet_word <= ethernet_value();
      circuit_word <= circuit_value();
    end
    if (read_stage[1]) begin
      held <= '0;
      if (read_address[14:8] == 7'h00) held <= system_word;
      if (read_address[14:8] == 7'h04) held <= ethernet_word;
      if (read_address[14:8] == 7'h01) held <= circuit_word;
      if (read_address[14]) held <= read_address[12:9] < 4'(PROFILE_COUNT) ? 32'(entry_read_data) : '0;
    end
    if (read_stage[2]) held_late <= held;
    if (read_stage[3]) bus_rdata <= read_address[14:9] == 6'h01 ? counter_data : held_late;
  end

  // Per-circuit registers at 0x0100 to 0x018F
  function automatic logic [31:0] circuit_value();
    logic [3:0] c;
    c = circuit_address[3:0];
    if (circuit_address[4]) return '0;
    case (circuit_address[7:5])
      3'd0: return {29'd0, circuit_framing[c], circuit_mode[c], config_enable[c]};
      3'd1: return 32'({hold[c], circuit_status[c] & STATUS_FIELDS});
      3'd2: return circuit_freq[c];
      3'd3: return circuit_error[c];
      3'd4: return 32'(egress_status[c]);
      default: return '0;
    endcase
  endfunction

  // Ethernet registers at 0x0400 to 0x04FF
  function automatic logic [31:0] ethernet_value();
    if (ethernet_address[7:1] == 7'h00) return 32'(port_class[ethernet_address[0]]);
    if (ethernet_address[7:3] == 5'h01) return 32'(dscp_map[24 * ethernet_address[2:0] +: 24]);
    if (ethernet_address[7:3] == 5'h02) return 32'(class_threshold[ethernet_address[2:0]]);
    if (ethernet_address[7:3] == 5'h06) return 32'(ring_used[ethernet_address[2:0]]);
    case (ethernet_address[7:0])
      ADDRESS_PCP_MAP: return 32'(pcp_map);
      ADDRESS_MDIO_COMMAND: return {mdio_go, 4'd0, mdio_command_write, mdio_command_phy, mdio_command_register,
                                    mdio_command_data};
      8'h21: return {15'd0, mdio_busy, mdio_read_data};
      ADDRESS_PHY_CONTROL: return 32'(phy_hold);
      8'h23: return {15'd0, rings_ready, 1'b0, total_slots};
      default: return '0;
    endcase
  endfunction

  // System, profile and list registers
  function automatic logic [31:0] system_value();
    for (int p = 0; p < PROFILE_COUNT; p++)
      if (system_address[7:0] == ADDRESS_PROFILE_BYTES[7:0] + 8'(p)) return 32'(payload_bytes[p]);
    for (int p = 0; p < PROFILE_COUNT; p++)
      if (system_address[7:0] == ADDRESS_LIST_CRC[7:0] + 8'(p)) return {far_crc[p], list_crc[p]};
    case (system_address[7:0])
      8'h00: return DEVICE_ID;
      8'h01: return VERSION;
      8'h02: return scratch;
      8'h03: return 32'(domain_reset);
      8'h04: return 32'(int_status);
      8'h05: return 32'(int_enable);
      8'h07: return seconds;
      8'h08: return circuit_event;
      8'h09: return 32'(system_status);
      8'h10: return {switch_low, receive_profile, 2'b00, confirm_outstanding, ann, nxt_profile, cur_profile};
      8'h11: return {23'd0, force_waiting, 4'd0, force_last};
      8'h12: return frame_count;
      8'h13: return {steps_refused, steps_taken};
      8'h20: return {28'd0, list_last};
      8'h21: return {2'b00, mismatch_reported & EXISTS, open_mask & EXISTS, unu_mask & EXISTS};
      8'h22: return {check_failed, 5'd0, in_use & EXISTS, 6'd0, 10'(list_valid)};
      default: return '0;
    endcase
  endfunction

endmodule
