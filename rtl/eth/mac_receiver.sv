// Gigabit MAC receiver: RGMII frames checked, classified and queued toward core_clk.
module mac_receiver #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [7:0]   rx_data,
  input  logic [1:0]   rx_control,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [2:0]   default_class,
  input  logic [23:0]  pcp_map,
  input  logic [191:0] dscp_map,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [31:0]  frame_data,

  output logic         count_valid,
  input  logic         count_ready,
  output logic [8:0]   count_index,
  output logic [15:0]  count_amount
);

  import eth_pkg::*;

  localparam int MAP_BITS = 3 + 24 + 192;
  localparam logic [10:0] MAX_LENGTH = 11'd2000;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;   // CRC register after a good FCS

  // Report codes, the offset of the counter they increment
  localparam logic [3:0] REPORT_GOOD = 4'd0;
  localparam logic [3:0] REPORT_FCS = 4'd2;
  localparam logic [3:0] REPORT_RUNT = 4'd3;
  localparam logic [3:0] REPORT_OVERSIZE = 4'd4;
  localparam logic [3:0] REPORT_ERROR = 4'd5;
  localparam logic [3:0] REPORT_REFUSED = 4'd8;  // plus the class

  // MAP HANDSHAKE
  // The core side keeps offering a fresh snapshot, and the receiver copies it on each request
  // toggle. Neither toggle is reset, so a reset on one side cannot leave a request in flight
  // while the snapshot changes under it. The registers are configuration data and start at 0.
  logic map_request, map_acknowledge;
  logic map_acknowledge_at_core, map_request_at_rx;
  logic [MAP_BITS-1:0] map_snapshot, map_copy;

  initial begin
    map_request = 1'b0;
    map_acknowledge = 1'b0;
  end

  sync_bits #(.STAGES(2)) map_acknowledge_sync (
    .clk(core_clk), .rst(1'b0), .d(map_acknowledge), .q(map_acknowledge_at_core)
  );

  sync_bits #(.STAGES(2)) map_request_sync (
    .clk(rx_clk), .rst(1'b0), .d(map_request), .q(map_request_at_rx)
  );

  always_ff @(posedge core_clk)
    if (map_acknowledge_at_core == map_request) begin
      map_snapshot <= {default_class, pcp_map, dscp_map};
      map_request <= ~map_request;
    end

  always_ff @(posedge rx_clk)
    if (map_request_at_rx != map_acknowledge) begin
      map_copy <= map_snapshot;
      map_acknowledge <= map_request_at_rx;
    end

  // INPUT REGISTERS
  logic [7:0] rx_byte;
  logic rx_valid, rx_error;

  always_ff @(posedge rx_clk) begin
    rx_byte <= rx_data;
    rx_valid <= rx_control[0];
    rx_error <= rx_control[0] ^ rx_control[1];
  end

  // FRAMING
  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} rx_state_t;
  rx_state_t state;
  logic sfd, frame_byte, frame_end;

  assign sfd = state == PREAMBLE && rx_valid && !rx_error && rx_byte == 8'hD5;
  assign frame_byte = state == FRAME && rx_valid;
  assign frame_end = state == FRAME && !rx_valid;

  // A reset can fall inside a frame, so the receiver waits for the end of the carrier.
  always_ff @(posedge rx_clk)
    if (rx_rst) state <= DISCARD;
    else
      case (state)
        IDLE:     if (rx_valid && rx_byte == 8'h55 && !rx_error) state <= PREAMBLE;
                  else if (rx_valid) state <= DISCARD;
        PREAMBLE: if (!rx_valid) state <= IDLE;
                  else if (sfd) state <= FRAME;
                  else if (rx_error || rx_byte != 8'h55) state <= DISCARD;
        FRAME:    if (!rx_valid) state <= IDLE;
        DISCARD:  if (!rx_valid) state <= IDLE;
      endcase

  // FRAME CHECKS
  logic [10:0] length;                            // bytes so far, saturating
  logic [31:0] crc;
  logic [23:0] recent;                            // last three bytes
  logic [7:0] type_high, type_low;
  logic [2:0] byte14_pcp;                         // VLAN PCP or IPv4 version
  logic [3:0] byte14_low;                         // IPv6 traffic class [7:4]
  logic error_seen, oversize, fcs_good, ending;
  logic full_length;                              // length has reached 2,000
  logic runt;

  always_ff @(posedge rx_clk) begin
    if (sfd) begin
      length <= '0;
      crc <= '1;
      error_seen <= 1'b0;
      oversize <= 1'b0;
      full_length <= 1'b0;
    end else if (frame_byte) begin
      if (length != '1) length <= length + 1'b1;
      crc <= crc_byte(crc, rx_byte);
      recent <= {recent[15:0], rx_byte};
      if (rx_error) error_seen <= 1'b1;
      if (length == MAX_LENGTH - 1'b1) full_length <= 1'b1;
      if (full_length) oversize <= 1'b1;
      if (length == 11'd12) type_high <= rx_byte;
      if (length == 11'd13) type_low <= rx_byte;
      if (length == 11'd14) {byte14_pcp, byte14_low} <= {rx_byte[7:5], rx_byte[3:0]};
    end
    fcs_good <= crc == CRC_RESIDUE;
    runt <= length < 11'd64;
    ending <= ~rx_rst & frame_end;
  end

  // CLASSIFICATION
  // Byte 15 completes every field that can set the class. The lookup and the FIFO decision take
  // one registered cycle each, so the decision is made with the 18th byte. The free space it
  // uses is two cycles old, which can only understate it.
  localparam int DEPTH_WORDS_LOG2 = 11;
  logic classify_fields, classify_decide, refused;
  logic is_vlan, is_ip;
  logic [2:0] pcp_class, dscp_low;
  logic [5:0] dscp;
  logic [23:0] dscp_group;
  logic [2:0] frame_class;
  logic [2:0] looked_up;
  logic [7:0] class_fits;                         // free space suffices for class c
  logic [DEPTH_WORDS_LOG2:0] free_words, free_seen;

  // Class 7 needs room for a 2,000-byte frame and its descriptor. A lower class also leaves that
  // room behind its own frame, so class 7 always finds it, and asks 48 words more per class below
  // 6. Class 0 is refused only above 758 words, more than the frame the reader is still draining.
  function automatic logic [10:0] class_words(input logic [2:0] class_number);
    case (class_number)
      3'd0: return 11'd1290;
      3'd1: return 11'd1242;
      3'd2: return 11'd1194;
      3'd3: return 11'd1146;
      3'd4: return 11'd1098;
      3'd5: return 11'd1050;
      3'd6: return 11'd1002;
      default: return 11'd501;
    endcase
  endfunction

  always_ff @(posedge rx_clk) begin
    classify_fields <= ~rx_rst & frame_byte & (length == 11'd15);
    classify_decide <= ~rx_rst & classify_fields;

    // The DSCP lookup is split at its eighth, a group of eight classes taken with byte 15.
    if (frame_byte && length == 11'd15) begin
      is_vlan <= {type_high, type_low} == 16'h8100;
      is_ip <= {type_high, type_low} == 16'h0800 || {type_high, type_low} == 16'h86DD;
      pcp_class <= map_copy[192 + 3 * byte14_pcp +: 3];
      dscp_group <= map_copy[24 * dscp[5:3] +: 24];
      dscp_low <= dscp[2:0];
    end

    if (sfd) frame_class <= map_copy[218:216];
    else if (classify_fields) frame_class <= looked_up;

    free_seen <= free_words;
    for (int c = 0; c < 8; c++) class_fits[c] <= free_seen >= {1'b0, class_words(3'(c))};

    if (sfd) refused <= 1'b0;
    else if (classify_decide && !class_fits[frame_class]) refused <= 1'b1;
  end

  assign dscp = type_low == 8'hDD ? {byte14_low, rx_byte[7:6]} : rx_byte[7:2];
  assign looked_up = is_vlan ? pcp_class : is_ip ? dscp_group[3 * dscp_low +: 3] : map_copy[218:216];

  // FIFO WRITE
  logic wr_committed;
  logic append, commit;
  logic [31:0] append_data, descriptor;

  always_comb begin
    append = 1'b0;
    append_data = {recent, rx_byte};
    if (frame_byte && length[1:0] == 2'd3 && !full_length && !refused) append = 1'b1;
    if (frame_end && length[1:0] != 2'd0 && !oversize && !refused) begin
      append = 1'b1;
      case (length[1:0])
        2'd1: append_data = {recent[7:0], 24'h0};
        2'd2: append_data = {recent[15:0], 16'h0};
        default: append_data = {recent, 8'h0};
      endcase
    end
  end

  // The FIFO takes every request one cycle late, to keep the byte decode off its pointer carry.
  // A frame is therefore closed two cycles after its carrier ends.
  logic fifo_start, fifo_append, closing;
  logic [31:0] fifo_data;

  always_ff @(posedge rx_clk) begin
    fifo_start <= ~rx_rst & sfd;
    fifo_append <= ~rx_rst & append;
    fifo_data <= append_data;
    closing <= ~rx_rst & ending;
    commit <= ~rx_rst & ending & ~error_seen & ~oversize & ~runt & fcs_good & ~refused;
  end
  assign descriptor = {12'h0, 1'(PORT), frame_class, 5'h0, length};

  // FIFO read side, below
  typedef enum logic [1:0] {READ_IDLE, READ_DESCRIPTOR, READ_DATA} read_state_t;
  read_state_t read_state;
  logic read_available, read_start, read_fetch, read_done, read_busy;

  // Outputs of the FIFOs that the receiver has no use for
  logic unused_write_hold, unused_overflow, unused_lost_valid, unused_read_hold;
  logic [DEPTH_WORDS_LOG2:0] unused_lost_frames;
  logic [4:0] unused_report_level, unused_report_backlog;

  // The commit comes a cycle after the last append, never with it.
  frame_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_WORDS_LOG2), .HEAD_WORDS(1), .COMMIT_APPENDS(1'b0)) fifo (
    .wr_clk(rx_clk),
    .wr_rst(rx_rst),
    .wr_hold(unused_write_hold),
    .wr_free(free_words),
    .wr_start(fifo_start),
    .wr_valid(fifo_append),
    .wr_data(fifo_data),
    .wr_commit(commit),
    .wr_head(descriptor),
    .wr_rewind(~rx_rst & closing & ~commit),
    .wr_overflow(unused_overflow),
    .wr_committed,
    .wr_lost_valid(unused_lost_valid),
    .wr_lost_frames(unused_lost_frames),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_hold(unused_read_hold),
    .rd_available(read_available),
    .rd_start(read_start),
    .rd_fetch(read_fetch),
    .rd_data(frame_data),
    .rd_done(read_done),
    .rd_busy(read_busy)
  );

  // FRAME REPORTS
  // The frame in progress at an rx_clk reset is reported once the reset ends. frame_open is
  // therefore never reset.
  logic frame_open, lost_report;
  logic [3:0] report_code;
  logic [14:0] report_in, report_out, frame_outcome;
  logic frame_report;
  logic report_write, report_wr_ready, report_valid, report_ready;

  initial begin
    frame_open = 1'b0;
    lost_report = 1'b0;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst && sfd) frame_open <= 1'b1;
    else if (!rx_rst && (closing || (state != FRAME && !ending))) frame_open <= 1'b0;

    if (!rx_rst && frame_open && !ending && !closing && state != FRAME) lost_report <= 1'b1;
    else if (report_write && !frame_report) lost_report <= 1'b0;

    frame_report <= ~rx_rst & closing;
    frame_outcome <= {report_code, length};
  end

  always_comb
    if (error_seen) report_code = REPORT_ERROR;
    else if (oversize) report_code = REPORT_OVERSIZE;
    else if (runt) report_code = REPORT_RUNT;
    else if (!fcs_good) report_code = REPORT_FCS;
    else if (!wr_committed) report_code = REPORT_REFUSED | {1'b0, frame_class};
    else report_code = REPORT_GOOD;

  assign report_in = frame_report ? frame_outcome : {REPORT_ERROR, 11'h0};
  assign report_write = ~rx_rst & (frame_report | lost_report) & report_wr_ready;

  async_fifo #(.WIDTH(15), .DEPTH_LOG2(4), .BLOCK_RAM(1'b0)) report_fifo (
    .wr_clk(rx_clk),
    .wr_rst(rx_rst),
    .wr_valid(report_write),
    .wr_ready(report_wr_ready),
    .wr_data(report_in),
    .wr_level(unused_report_level), .wr_untaken(),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_valid(report_valid),
    .rd_ready(report_ready),
    .rd_data(report_out),
    .rd_level(unused_report_backlog)
  );

  // FRAME READ
  // The descriptor is fetched while frame_valid is still low, so the word count is known
  // before the frame is offered and frame_valid never drops inside it.
  logic word_valid;
  logic [8:0] remaining;

  assign read_start = read_state == READ_IDLE && read_available;
  assign read_fetch = read_start || (read_state == READ_DATA && remaining != '0 && (!word_valid || frame_ready));
  assign read_done = read_state == READ_DATA && remaining == '0 && word_valid && frame_ready;
  assign read_busy = read_state != READ_IDLE;
  assign frame_valid = word_valid & ~core_rst;

  always_ff @(posedge core_clk)
    if (core_rst) begin
      read_state <= READ_IDLE;
      word_valid <= 1'b0;
      remaining <= '0;
    end else
      case (read_state)
        READ_IDLE:
          if (read_start) read_state <= READ_DESCRIPTOR;
        READ_DESCRIPTOR: begin
          remaining <= 9'((frame_data[10:0] + 11'd3) >> 2);
          word_valid <= 1'b1;
          read_state <= READ_DATA;
        end
        READ_DATA: begin
          if (read_fetch) begin
            remaining <= remaining - 1'b1;
            word_valid <= 1'b1;
          end else if (frame_ready) word_valid <= 1'b0;
          if (read_done) read_state <= READ_IDLE;
        end
        default: read_state <= READ_IDLE;
      endcase

  // COUNTER STREAM
  // A good frame gives two increments, frames and octets, from one report.
  logic octets_next;
  logic load_count;
  logic [3:0] head_code;

  assign head_code = report_out[14:11];
  assign load_count = ~count_valid | count_ready;
  assign report_ready = load_count & (head_code != REPORT_GOOD | octets_next);

  always_ff @(posedge core_clk)
    if (core_rst) begin
      count_valid <= 1'b0;
      octets_next <= 1'b0;
    end else if (load_count) begin
      count_valid <= report_valid;
      if (report_valid) begin
        octets_next <= head_code == REPORT_GOOD && !octets_next;
        count_index <= port_counter(PORT, octets_next ? 1 : int'(head_code));
        count_amount <= octets_next ? 16'(report_out[10:0]) : 16'd1;
      end
    end

endmodule
