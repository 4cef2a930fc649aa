// Host registers, counter snapshot copies and the interrupt line.
module register_bank #(
  parameter int PROFILE_COUNT = downpour_pkg::PROFILES,
  parameter int COUNTERS = 169,
  parameter logic [COUNTERS-1:0] NARROW = '0,   // 16-bit sources, widened here
  parameter int SECOND_CYCLES = downpour_pkg::CORE_HZ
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
  output logic [15:0] circuit_enable,
  output logic [15:0] circuit_mode,
  output logic [15:0] circuit_framing,
  input  logic [15:0][10:0] circuit_status,
  input  logic [15:0][31:0] circuit_freq,
  input  logic [15:0][31:0] circuit_error,

  // ETHERNET
  output logic [1:0][2:0] port_class,
  output logic [7:0][5:0] class_threshold,

  // COUNTERS, SLOTS IN ADDRESS ORDER
  input  logic [COUNTERS-1:0][31:0] counters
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
  localparam logic [14:0] ADDRESS_PROFILE_FORCE = 15'h0011;
  localparam logic [14:0] ADDRESS_PROFILE_BYTES = 15'h0030;
  localparam logic [14:0] ADDRESS_LIST_CONTROL = 15'h0020;
  localparam logic [14:0] ADDRESS_LIST_CRC = 15'h0028;

  // WRITES
  logic write_system;
  logic [14:0] address;
  logic [31:0] data;

  assign address = bus_address;
  assign data = bus_wdata;
  assign write_system = bus_write && address[14:8] == '0;

  logic [31:0] scratch;
  logic [7:0]  int_status, int_enable, events;
  logic        snapshot;
  logic [3:0]  force_last;
  logic [3:0]  list_last;
  logic        mode_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
      domain_reset <= '0;
      int_status <= '0;
      int_enable <= '0;
      snapshot <= 1'b0;
      force_last <= '0;
      list_unlock <= 1'b0;
      list_lock <= 1'b0;
      list_last <= '0;
      entry_write <= 1'b0;
    end else begin
      snapshot <= write_system && address[7:0] == ADDRESS_SNAPSHOT[7:0] && data[0];
      list_unlock <= 1'b0;
      list_lock <= 1'b0;
      entry_write <= 1'b0;

      // a status bit set by an event in the cycle of its clear stays set
      int_status <= (int_status & ~(write_system && address[7:0] == ADDRESS_INT_STATUS[7:0] ? data[7:0] : 8'd0))
                    | events;

      if (write_system)
        case (address[7:0])
          ADDRESS_SCRATCH[7:0]: scratch <= data;
          ADDRESS_DOMAIN_RESET[7:0]: domain_reset <= data[6:0];
          ADDRESS_INT_ENABLE[7:0]: int_enable <= data[7:0];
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

  // CIRCUIT CONFIGURATION
  // A mode change of an enabled circuit is refused unless the same write disables it.
  always_ff @(posedge clk) begin
    if (rst) begin
      circuit_enable <= '1;
      circuit_mode <= '0;
      circuit_framing <= '1;
      mode_refused <= 1'b0;
    end else begin
      mode_refused <= 1'b0;
      if (bus_write && address[14:4] == 11'h010) begin
        circuit_enable[address[3:0]] <= data[0];
        circuit_framing[address[3:0]] <= data[2];
        if (!circuit_enable[address[3:0]] || !data[0]) circuit_mode[address[3:0]] <= data[1];
        else if (data[1] != circuit_mode[address[3:0]]) mode_refused <= 1'b1;
      end
    end
  end

  // ETHERNET CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      port_class <= '0;
      for (int c = 0; c < 8; c++) class_threshold[c] <= 6'(16 + 2 * c);
    end else if (bus_write) begin
      if (address[14:1] == 14'h0200) port_class[address[0]] <= data[2:0];
      if (address[14:3] == 12'h082 && data[31:0] >= 32'd1 && data[31:0] <= 32'd32)
        class_threshold[address[2:0]] <= data[5:0];
    end
  end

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

  assign events = {queue_drop_event,
                   lof_event,
                   link_primed && link_last != {link_down, modem_link_up},
                   mismatch_change,
                   table_error || mode_refused,
                   refuse_event,
                   step_event,
                   circuit_alarm_event};

  // SECONDS
  localparam int PRESCALE_BITS = $clog2(SECOND_CYCLES);
  logic [PRESCALE_BITS-1:0] prescale;
  logic [31:0] seconds;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      seconds <= '0;
    end else if (prescale == PRESCALE_BITS'(SECOND_CYCLES - 1)) begin
      prescale <= '0;
      seconds <= seconds + 32'd1;
    end else prescale <= prescale + 1'b1;
  end

  // COUNTER COPIES
  // The copy is taken one cycle after the SNAPSHOT write, so that an event counted by a unit in
  // the write's own cycle is in it. A narrow source wrapping in that cycle carries into the copy.
  logic [31:0] copy [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic [31:0] wide;

    if (NARROW[i]) begin : widened
      logic [15:0] upper, upper_next;
      logic        top_last;

      assign upper_next = upper + 16'(top_last && !counters[i][15]);
      assign wide = {upper_next, counters[i][15:0]};

      always_ff @(posedge clk) begin
        if (rst) begin
          upper <= '0;
          top_last <= 1'b0;
        end else begin
          upper <= upper_next;
          top_last <= counters[i][15];
        end
      end
    end else begin : direct
      assign wide = counters[i];
    end

    always_ff @(posedge clk) begin
      if (rst) copy[i] <= '0;
      else if (snapshot) copy[i] <= wide;
    end
  end

  // READ SLOTS
  // Counter copies and the per-circuit registers share one two-level mux: eight slots to a
  // group in the first level, the groups in the second.
  localparam int SLOT_CONFIG = COUNTERS;
  localparam int SLOT_STATUS = SLOT_CONFIG + 16;
  localparam int SLOT_FREQ = SLOT_STATUS + 16;
  localparam int SLOT_ERROR = SLOT_FREQ + 16;
  localparam int SLOTS = SLOT_ERROR + 16;
  localparam int GROUPS = (SLOTS + 7) / 8;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [31:0] slot_word [GROUPS * 8];

  always_comb begin
    for (int i = 0; i < GROUPS * 8; i++) slot_word[i] = '0;
    for (int i = 0; i < COUNTERS; i++) slot_word[i] = copy[i];
    for (int c = 0; c < 16; c++) begin
      slot_word[SLOT_CONFIG + c] = {29'd0, circuit_framing[c], circuit_mode[c], circuit_enable[c]};
      slot_word[SLOT_STATUS + c] = 32'(circuit_status[c] & STATUS_FIELDS);
      slot_word[SLOT_FREQ + c] = circuit_freq[c];
      slot_word[SLOT_ERROR + c] = circuit_error[c];
    end
  end

  // Slots in address order: circuit counters, frame and link counters, Ethernet counters,
  // then the circuit registers.
  function automatic logic [8:0] slot_of(input logic [14:0] at);
    if (at[14:7] == 8'h04) return 9'(at[6:0]);
    if (at >= 15'h0300 && at <= 15'h0304) return 9'd128 + 9'(at[2:0]);
    if (at >= 15'h0308 && at <= 15'h030D) return 9'd133 + 9'(at[3:0] - 4'd8);
    if (at[14:5] == 10'h028 && !at[3]) return 9'd139 + 9'({at[4], at[2:0]});
    if (at[14:3] == 12'h0A4) return 9'd155 + 9'(at[2:0]);
    if (at >= 15'h0530 && at <= 15'h0535) return 9'd163 + 9'(at[2:0]);
    if (at[14:7] == 8'h02 && !at[4]) return 9'(SLOT_CONFIG) + 9'({at[6:5], at[3:0]});
    return '1;
  endfunction

  // READS
  // Four stages: address, slot decode, group, word. The copies are read in the third, so a
  // read issued in the cycle of a SNAPSHOT write finds the new copy.
  logic [2:0]  read_stage;
  logic [14:0] read_address;
  logic [8:0]  slot;
  logic [5:0]  group_held;
  logic [31:0] other, other_held;
  logic [31:0] group_word [GROUPS];

  assign entry_read_address = read_address[12:0];

  always_ff @(posedge clk) begin
    if (rst) read_stage <= '0;
    else read_stage <= {read_stage[1:0], bus_read};
    bus_rdata_valid <= !rst && read_stage[2];

    if (bus_read) read_address <= bus_address;
    if (read_stage[0]) begin
      slot <= slot_of(read_address);
      other <= other_value();
    end
    if (read_stage[1]) begin
      group_held <= slot[8:3];
      other_held <= other;
      if (read_address[14]) other_held <= read_address[12:9] < 4'(PROFILE_COUNT) ? 32'(entry_read_data) : '0;
      for (int g = 0; g < GROUPS; g++) group_word[g] <= slot_word[8 * g + int'(slot[2:0])];
    end
    if (read_stage[2])
      bus_rdata <= group_held < 6'(GROUPS) ? group_word[GROUP_BITS'(group_held)] : other_held;
  end

  // Registers outside the slots. The list entry copy arrives a cycle after the address and is
  // taken in the next stage.
  function automatic logic [31:0] other_value();
    if (read_address[14:1] == 14'h0200) return 32'(port_class[read_address[0]]);
    if (read_address[14:3] == 12'h082) return 32'(class_threshold[read_address[2:0]]);
    // With ten profiles LIST_CRC 8 and 9 fall on PROFILE_BYTES 0 and 1, and PROFILE_BYTES is read.
    for (int p = 0; p < PROFILE_COUNT; p++)
      if (read_address == ADDRESS_PROFILE_BYTES + 15'(p)) return 32'(payload_bytes[p]);
    for (int p = 0; p < PROFILE_COUNT; p++)
      if (read_address == ADDRESS_LIST_CRC + 15'(p)) return {far_crc[p], list_crc[p]};
    case (read_address)
      15'h0000: return DEVICE_ID;
      15'h0001: return VERSION;
      15'h0002: return scratch;
      15'h0003: return 32'(domain_reset);
      15'h0004: return 32'(int_status);
      15'h0005: return 32'(int_enable);
      15'h0007: return seconds;
      15'h0010: return {switch_low, receive_profile, 2'b00, confirm_outstanding, ann, nxt_profile, cur_profile};
      15'h0011: return {23'd0, force_waiting, 4'd0, force_last};
      15'h0012: return frame_count;
      15'h0013: return {steps_refused, steps_taken};
      15'h0020: return {28'd0, list_last};
      15'h0021: return {2'b00, mismatch_reported & EXISTS, open_mask & EXISTS, unu_mask & EXISTS};
      15'h0022: return {check_failed, 5'd0, in_use & EXISTS, 6'd0, 10'(list_valid)};
      default: return '0;
    endcase
  endfunction

endmodule
