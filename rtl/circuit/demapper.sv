// Takes radio frames from the link, checks them and writes every container into its circuit's buffer.
module demapper
  import downpour_pkg::crc16_byte, downpour_pkg::crc16_word, downpour_pkg::CRC16_INIT,
         downpour_pkg::nom_bits;
#(
  parameter int PROFILE_COUNT = downpour_pkg::PROFILES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] mode,

  // LINK RECEIVE FIFO
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_sof,
  input  logic        rx_eof,
  input  logic        rx_error,
  input  logic        start_seen,           // start column, one cycle after its toggle crossed
  input  logic [31:0] tick,

  // PROFILE TABLE, SECOND PORT
  output logic [3:0]  table_profile,
  output logic [8:0]  table_index,
  input  logic [17:0] table_data,
  input  logic        table_ready,
  input  logic [PROFILE_COUNT-1:0][12:0] payload_bytes,

  // RECOVERY CHANNEL WRITE PORT
  output logic        wr_valid,
  output logic [3:0]  wr_circuit,
  output logic [7:0]  wr_data,
  output logic [3:0]  wr_count,

  // TRACKER
  output logic        frame_valid,
  output logic [31:0] frame_number,
  output logic [31:0] frame_stamp,
  output logic        switch_valid,
  output logic [31:0] switch_frame,
  output logic        land_valid,
  output logic [31:0] land_frame,
  output logic        restart,              // one cycle, the far frame counter restarted

  // FAR HEADER, FROM EVERY GOOD HEADER
  output logic        far_valid,
  output logic [31:0] far_fc,
  output logic [3:0]  far_cur,
  output logic [3:0]  far_nxt,
  output logic        far_ann,
  output logic [15:0] far_sw,
  output logic [3:0]  far_lidx,
  output logic        far_rdi,
  output logic        far_link,
  output logic [15:0] far_lcrc,
  output logic [9:0]  far_unu,
  output logic [9:0]  far_uack,
  output logic [9:0]  far_mism,

  // ETHERNET BYTES, FIRST IN BITS 31:24
  output logic        eth_valid,
  output logic [31:0] eth_data,
  output logic [2:0]  eth_count,

  output logic [15:0] hcrc_errors,
  output logic [15:0] length_mismatches,
  output logic [15:0] dropped_frames,
  output logic [15:0] container_errors,
  output logic [15:0] fill_events,
  output logic [15:0] error_words,
  output logic [15:0] restarts,
  output logic [15:0] container_error,      // one cycle per errored container, by circuit
  output logic [15:0] fill_event            // one cycle per container filled for lost frames
);

  localparam int PROFILE_BITS = $clog2(PROFILE_COUNT);
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS = 3;
  localparam logic [10:0] LONGEST_FRAME = 11'd2047;  // words
  localparam logic [1:0] KIND_CIRCUIT = 2'd1;
  localparam logic [1:0] KIND_ETHERNET = 2'd2;

  logic live;
  logic accept_frame;

  always_ff @(posedge clk) live <= !rst && table_ready;

  // START STAMPS
  // Stamps wait here for their frame's first word, and the oldest gives way when all four are
  // full. A first word waits up to 32 cycles for a stamp that is still crossing. A stamp left
  // 64 cycles with nothing to read belongs to a frame the link dropped, and is discarded.
  logic [31:0] stamps [4];
  logic [1:0]  stamp_write, stamp_read;
  logic [2:0]  stamp_count;
  logic        stamp_pop;
  logic        stamp_remove, stamp_replace;
  logic [4:0]  stamp_wait;
  logic        stamp_late;

  assign stamp_late = stamp_count == 0 && stamp_wait != 5'd31;
  assign stamp_remove = stamp_count != 0
                        && (stamp_pop || (!rx_valid && tick - stamps[stamp_read] > 32'd64));
  assign stamp_replace = start_seen && stamp_count == 3'd4 && !stamp_remove;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_write <= '0;
      stamp_read <= '0;
      stamp_count <= '0;
      stamp_wait <= '0;
    end else begin
      if (start_seen) begin
        stamps[stamp_write] <= tick;
        stamp_write <= stamp_write + 2'd1;
      end
      if (stamp_remove || stamp_replace) stamp_read <= stamp_read + 2'd1;
      stamp_count <= stamp_count + 3'(start_seen && !stamp_replace) - 3'(stamp_remove);
      stamp_wait <= rx_valid && rx_sof && stamp_late ? stamp_wait + 5'd1 : 5'd0;
    end
  end

  // RING WRITER
  logic        accept;
  logic [11:0] write_pointer;
  logic [11:0] release_pointer;
  logic [11:0] release_held;
  logic        ring_room;
  logic        in_frame;
  logic [10:0] word_index;
  logic [11:0] frame_start;
  logic [31:0] frame_stamp_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] header;                     // reserved bits and HCRC are not kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] header_crc;
  logic        header_good;
  logic        closing, deciding;
  logic [10:0] closed_words;
  logic [2:0]  queue_count;

  assign rx_ready = live && !closing && !deciding && ring_room && queue_count < 3'(QUEUE_DEPTH)
                    && !(rx_sof && stamp_late);

  // The release point only moves forward, so a copy a cycle old is safe, and the room test
  // keeps two words spare for the writer's moves in the two cycles it lags.
  always_ff @(posedge clk) begin
    release_held <= release_pointer;
    ring_room <= write_pointer - release_held < 12'd2045;
  end
  assign accept = rx_valid && rx_ready;
  assign stamp_pop = accept && rx_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      in_frame <= 1'b0;
      closing <= 1'b0;
      dropped_frames <= '0;
      error_words <= '0;
    end else begin
      closing <= 1'b0;
      if (accept && rx_error) error_words <= error_words + 16'd1;

      if (accept && (rx_sof || in_frame)) begin
        write_pointer <= write_pointer + 12'd1;
        word_index <= rx_sof ? 11'd1 : word_index + 11'd1;
        case (rx_sof ? 11'd0 : word_index)
          11'd0: begin
            header[127:96] <= rx_data;
            header_crc <= crc16_word(CRC16_INIT, rx_data);
          end
          11'd1, 11'd2: begin
            header[127 - 32 * word_index -: 32] <= rx_data;
            header_crc <= crc16_word(header_crc, rx_data);
          end
          11'd3: begin
            header[31:0] <= rx_data;
            header_good <= crc16_byte(crc16_byte(header_crc, rx_data[31:24]), rx_data[23:16])
                           == rx_data[15:0];
          end
          default: ;
        endcase
        if (rx_sof) begin
          in_frame <= 1'b1;
          frame_start <= write_pointer;
          frame_stamp_held <= stamp_count != 0 ? stamps[stamp_read] : tick;
          header_good <= 1'b0;
          if (in_frame) dropped_frames <= dropped_frames + 16'd1;
        end
        if (rx_eof) begin
          in_frame <= 1'b0;
          closing <= 1'b1;
          closed_words <= rx_sof ? 11'd1 : word_index + 11'd1;
        end else if (!rx_sof && word_index == LONGEST_FRAME - 11'd1) begin
          in_frame <= 1'b0;
          dropped_frames <= dropped_frames + 16'd1;
        end
      end

      if (deciding && !accept_frame) dropped_frames <= dropped_frames + 16'd1;
    end
  end

  // FRAME DECISION
  // The first cycle compares the length and the numbering and the second picks the profile.
  logic [31:0] last_number;
  logic        numbered;
  logic [3:0]  last_cur;
  logic        announced;
  logic [3:0]  announced_profile;
  logic [31:0] announced_frame;

  logic        good;
  logic [31:0] number;
  logic        number_known;
  logic [3:0]  assumed;
  logic [PROFILE_COUNT-1:0] size_match;
  logic [3:0]  lowest_match;
  logic [11:0] decided_start;
  logic [31:0] decided_stamp;
  logic [15:0] switch_distance;

  logic [3:0]  chosen;
  logic        by_length;

  wire [31:0] h_fc = header[127:96];
  wire [3:0]  h_cur = header[95:92];
  wire [3:0]  h_nxt = header[91:88];
  wire [15:0] h_sw = header[87:72];
  wire        h_ann = header[71];

  always_ff @(posedge clk) begin
    if (rst) begin
      deciding <= 1'b0;
    end else begin
      deciding <= closing;
      if (closing) begin
        good <= header_good && closed_words >= 11'd4;
        number <= header_good && closed_words >= 11'd4 ? h_fc : last_number + 32'd1;
        number_known <= (header_good && closed_words >= 11'd4) || numbered;
        assumed <= announced && $signed(last_number - announced_frame) >= -32'sd1
                   ? announced_profile : last_cur;
        for (int p = 0; p < PROFILE_COUNT; p++)
          size_match[p] <= payload_bytes[p] == {closed_words, 2'b00};
        decided_start <= frame_start;
        decided_stamp <= frame_stamp_held;
        switch_distance <= h_sw - h_fc[15:0];
      end
    end
  end

  always_comb begin
    lowest_match = '0;
    for (int p = PROFILE_COUNT - 1; p >= 0; p--) if (size_match[p]) lowest_match = 4'(p);
    chosen = good ? h_cur : assumed;
    by_length = 1'b0;
    accept_frame = number_known && chosen < 4'(PROFILE_COUNT) && size_match[chosen[PROFILE_BITS-1:0]];
    if (!good && number_known && !accept_frame && size_match != 0) begin
      chosen = lowest_match;
      by_length = 1'b1;
      accept_frame = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    frame_valid <= 1'b0;
    switch_valid <= 1'b0;
    far_valid <= 1'b0;
    if (rst) begin
      numbered <= 1'b0;
      last_number <= '0;
      last_cur <= '0;
      announced <= 1'b0;
      hcrc_errors <= '0;
      length_mismatches <= '0;
    end else if (deciding) begin
      if (number_known) begin
        numbered <= 1'b1;
        last_number <= number;
      end
      if (!good) hcrc_errors <= hcrc_errors + 16'd1;
      if (number_known && (by_length || !accept_frame))
        length_mismatches <= length_mismatches + 16'd1;
      if (accept_frame) begin
        frame_valid <= 1'b1;
        frame_number <= number;
        frame_stamp <= decided_stamp;
      end
      if (good) begin
        far_valid <= 1'b1;
        {far_fc, far_cur, far_nxt, far_sw, far_ann, far_lidx, far_rdi, far_link} <= header[127:65];
        far_lcrc <= header[63:48];
        {far_unu, far_uack, far_mism} <= header[47:18];
        last_cur <= h_cur;
        if (h_ann && switch_distance != 0 && !switch_distance[15]) begin
          switch_valid <= 1'b1;
          switch_frame <= h_fc + 32'(switch_distance);
          announced <= 1'b1;
          announced_profile <= h_nxt;
          announced_frame <= h_fc + 32'(switch_distance);
        end else if (announced && $signed(h_fc - announced_frame) >= 0) begin
          announced <= 1'b0;
        end
      end
    end
  end

  // RESTART WATCH
  // A candidate count is held as its distance from the count, and the count moves to it only once
  // the next good header continues it. One header with a wrong FC and a good HCRC therefore raises
  // no restart, neither by itself nor on the way back.
  logic        jump_pending;
  logic [31:0] jump_distance;
  logic [31:0] watch_distance;
  logic        far_jump;

  always_ff @(posedge clk)
    if (closing)
      watch_distance <= h_fc - last_number - 32'd1 + (jump_pending ? jump_distance : 32'd0);

  assign far_jump = $signed(watch_distance) > 32'sd32 || $signed(watch_distance) < -32'sd32;

  always_ff @(posedge clk) begin
    restart <= 1'b0;
    if (rst) begin
      jump_pending <= 1'b0;
      restarts <= '0;
    end else if (deciding && good) begin
      jump_pending <= 1'b0;
      if (jump_pending && watch_distance == jump_distance) begin
        restart <= 1'b1;
        restarts <= restarts + 16'd1;
      end else if (numbered && far_jump) begin
        jump_pending <= 1'b1;
        jump_distance <= watch_distance;
      end
    end
  end

  // FRAME QUEUE
  logic [11:0] queue_start [QUEUE_DEPTH];
  logic [3:0]  queue_profile [QUEUE_DEPTH];
  logic [31:0] queue_number [QUEUE_DEPTH];
  logic [1:0]  queue_write, queue_read;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (deciding && accept_frame) begin
        queue_start[queue_write] <= decided_start;
        queue_profile[queue_write] <= chosen;
        queue_number[queue_write] <= number;
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(deciding && accept_frame) - 3'(queue_pop);
    end
  end

  // RING
  logic [31:0] ring_data;
  logic [10:0] ring_read;

  /* verilator lint_off PINCONNECTEMPTY */
  circuit_ram #(.WIDTH(32), .DEPTH(2048)) ring (
    .clk(clk),
    .a_write(accept && (rx_sof || in_frame)),
    .a_address(write_pointer[10:0]),
    .a_wdata(rx_data),
    .a_rdata(),
    .b_address(ring_read),
    .b_rdata(ring_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // EXTRACTION
  logic        extracting;
  logic [11:0] extract_start;
  logic [31:0] extract_number;
  logic [1:0]  extract_slot;
  logic [1:0]  slot_count;
  logic [1:0]  slot_read;
  logic [31:0] slot_number [SLOTS];
  logic        committed, landed;

  logic        segment_valid;
  logic [1:0]  segment_kind;
  logic [3:0]  segment_circuit;
  logic [5:0]  segment_offset;
  logic [1:0]  segment_lane;
  logic [2:0]  segment_count;
  logic [10:0] segment_word;
  logic        segment_last;

  assign queue_pop = !extracting && queue_count != 0 && 3'(slot_count) < 3'(SLOTS);
  assign ring_read = extract_start[10:0] + segment_word;

  always_comb begin
    if (extracting) release_pointer = extract_start + 12'(segment_word);
    else if (queue_count != 0) release_pointer = queue_start[queue_read];
    else if (in_frame || closing || deciding) release_pointer = frame_start;
    else release_pointer = write_pointer;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  run_walker #(.BYTE_STEP(1'b1)) walker (
    .clk(clk),
    .rst(rst),
    .start(queue_pop),
    .profile(queue_profile[queue_read]),
    .body_bytes(payload_bytes[queue_profile[queue_read][PROFILE_BITS-1:0]] - 13'd16),
    .table_read(),
    .table_profile(table_profile),
    .table_index(table_index),
    .table_data(table_data),
    .segment_valid(segment_valid),
    .segment_ready(1'b1),
    .segment_kind(segment_kind),
    .segment_circuit(segment_circuit),
    .segment_offset(segment_offset),
    .segment_lane(segment_lane),
    .segment_count(segment_count),
    .segment_word(segment_word),
    .segment_last(segment_last)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        picked_valid, picked_last;
  logic [1:0]  picked_kind, picked_lane;
  logic [2:0]  picked_count;
  logic        slot_write;
  logic [10:0] slot_address;
  logic [7:0]  slot_wdata;
  logic [7:0]  lane_byte;

  function automatic logic [10:0] container_base(input logic [1:0] slot, input logic [3:0] circuit);
    logic [10:0] slot_base;
    case (slot)
      2'd0:    slot_base = 11'd0;
      2'd1:    slot_base = 11'd576;
      default: slot_base = 11'd1152;
    endcase
    return slot_base + {2'b00, circuit, 5'b00000} + {4'b0000, circuit, 2'b00};
  endfunction

  assign lane_byte = ring_data[31 - 8 * picked_lane -: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      extracting <= 1'b0;
      extract_slot <= '0;
      picked_valid <= 1'b0;
      slot_write <= 1'b0;
      eth_valid <= 1'b0;
      committed <= 1'b0;
    end else begin
      committed <= 1'b0;
      if (queue_pop) begin
        extracting <= 1'b1;
        extract_start <= queue_start[queue_read];
        extract_number <= queue_number[queue_read];
      end

      picked_valid <= extracting && segment_valid;
      picked_kind <= segment_kind;
      picked_lane <= segment_lane;
      picked_count <= segment_count;
      picked_last <= segment_valid && segment_last;
      slot_address <= container_base(extract_slot, segment_circuit) + 11'(segment_offset);

      slot_write <= picked_valid && picked_kind == KIND_CIRCUIT;
      slot_wdata <= lane_byte;
      eth_valid <= picked_valid && picked_kind == KIND_ETHERNET;
      eth_data <= ring_data << (8 * picked_lane);
      eth_count <= picked_count;

      if (picked_valid && picked_last) begin
        extracting <= 1'b0;
        committed <= 1'b1;
        slot_number[extract_slot] <= extract_number;
        extract_slot <= extract_slot == 2'(SLOTS - 1) ? 2'd0 : extract_slot + 2'd1;
      end
    end
  end

  // The address of a circuit byte is taken one cycle early, so the write trails it by one.
  logic [10:0] slot_write_address;
  always_ff @(posedge clk) slot_write_address <= slot_address;

  always_ff @(posedge clk) begin
    if (rst) slot_count <= '0;
    else slot_count <= slot_count + 2'(committed) - 2'(landed);
  end

  // WRITE-OUT
  typedef enum logic [2:0] {
    OUT_IDLE, OUT_CONTROL, OUT_MEASURE, OUT_DECIDE, OUT_FILL, OUT_DATA, OUT_NEXT, OUT_LAND
  } out_state_t;
  out_state_t  out_state;
  logic [31:0] out_number;
  logic [31:0] held_number;
  logic        held;
  logic        fill_mode, check_mode;
  logic [4:0]  missing;
  logic [3:0]  circuit;
  logic [5:0]  step;
  logic [7:0]  copies [2];
  logic [7:0]  control;
  logic        split_copies;               // no two copies of the control byte agree
  logic [5:0]  last_run [16];
  logic [12:0] bits_left;
  logic        ones;
  logic        data_pending;
  logic [3:0]  data_count;
  logic [10:0] out_address;
  logic [7:0]  slot_rdata;

  logic [31:0] gap;
  logic [8:0]  nom;
  logic [8:0]  count_new;
  logic [5:0]  residue;
  logic [12:0] low_fill, nominal_fill;
  logic [8:0]  count_held;
  logic [5:0]  residue_held;
  logic [12:0] low_held, nominal_held;
  logic [5:0]  excess;
  logic        fits;

  // The circuit modes are taken again here, so the selection by circuit below starts from
  // flip-flops beside the demapper instead of the host's register across the die. A mode change
  // disables the circuit for 3 ms at the register bank, so the cycle of delay is never seen.
  logic [15:0] mode_held;

  always_ff @(posedge clk) mode_held <= rst ? '0 : mode;

  assign gap = slot_number[slot_read] - held_number;
  assign nom = nom_bits(mode_held[circuit]);
  assign count_new = control[7:6] == 2'd3 ? nom : nom - 9'd1 + 9'(control[7:6]);
  assign residue = control[5:0] - count_new[5:0] - last_run[circuit];
  assign low_fill = mode_held[circuit] ? {1'b0, missing, 7'd0} + {2'b00, missing, 6'd0}
                                       : {missing, 8'd0} - 13'(missing);
  assign nominal_fill = mode_held[circuit] ? {1'b0, missing, 7'd0} + {2'b00, missing, 6'd0} + 13'(missing)
                                           : {missing, 8'd0};
  assign excess = residue_held - low_held[5:0];
  assign fits = {1'b0, excess} <= {1'b0, missing, 1'b0};
  assign landed = out_state == OUT_LAND;

  /* verilator lint_off PINCONNECTEMPTY */
  circuit_ram #(.WIDTH(8), .DEPTH(2048)) slots (
    .clk(clk),
    .a_write(slot_write),
    .a_address(slot_write_address),
    .a_wdata(slot_wdata),
    .a_rdata(),
    .b_address(out_address),
    .b_rdata(slot_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    out_address = container_base(slot_read, circuit) + 11'(step);
  end

  always_ff @(posedge clk) begin
    wr_valid <= 1'b0;
    land_valid <= 1'b0;
    container_error <= '0;
    fill_event <= '0;
    if (rst) begin
      out_state <= OUT_IDLE;
      slot_read <= '0;
      held <= 1'b0;
      held_number <= '0;
      data_pending <= 1'b0;
      container_errors <= '0;
      fill_events <= '0;
    end else begin
      data_pending <= 1'b0;
      if (data_pending) begin
        wr_valid <= 1'b1;
        wr_circuit <= circuit;
        wr_data <= ones ? 8'hFF : slot_rdata;
        wr_count <= data_count;
      end

      case (out_state)
        OUT_IDLE:
          if (slot_count != 0) begin
            out_state <= OUT_CONTROL;
            out_number <= slot_number[slot_read];
            circuit <= '0;
            step <= '0;
            fill_mode <= held && gap >= 32'd2 && gap <= 32'd32;
            check_mode <= held && gap == 32'd1;
            missing <= 5'(gap - 32'd1);
            if (held && gap >= 32'd2 && gap <= 32'd32) fill_events <= fill_events + 16'd1;
          end

        // three copies of the control byte, one read a cycle
        OUT_CONTROL: begin
          step <= step + 6'd1;
          if (step == 6'd1) copies[0] <= slot_rdata;
          if (step == 6'd2) copies[1] <= slot_rdata;
          if (step == 6'd3) begin
            control <= (copies[0] & copies[1]) | (copies[1] & slot_rdata) | (copies[0] & slot_rdata);
            split_copies <= copies[0] != copies[1] && copies[1] != slot_rdata && copies[0] != slot_rdata;
            out_state <= OUT_MEASURE;
          end
        end

        // the count, the RUN residue and the fill range, then the fill itself
        OUT_MEASURE: begin
          last_run[circuit] <= control[5:0];
          ones <= control[7:6] == 2'd3;
          count_held <= count_new;
          residue_held <= residue;
          low_held <= low_fill;
          nominal_held <= nominal_fill;
          out_state <= OUT_DECIDE;
        end

        OUT_DECIDE: begin
          step <= 6'd3;
          if (split_copies || (check_mode && residue_held != 0) || (fill_mode && !fits)) begin
            container_error[circuit] <= 1'b1;
            container_errors <= container_errors + 16'd1;
          end
          fill_event[circuit] <= fill_mode;
          if (fill_mode) begin
            bits_left <= fits ? low_held + 13'(excess) : nominal_held;
            out_state <= OUT_FILL;
          end else begin
            bits_left <= 13'(count_held);
            out_state <= OUT_DATA;
          end
        end

        OUT_FILL: begin
          wr_valid <= 1'b1;
          wr_circuit <= circuit;
          wr_data <= 8'hFF;
          wr_count <= bits_left > 13'd8 ? 4'd8 : bits_left[3:0];
          bits_left <= bits_left > 13'd8 ? bits_left - 13'd8 : 13'(count_held);
          if (bits_left <= 13'd8) out_state <= OUT_DATA;
        end

        // a read a cycle, written out in the next
        OUT_DATA: begin
          step <= step + 6'd1;
          data_pending <= 1'b1;
          data_count <= bits_left > 13'd8 ? 4'd8 : bits_left[3:0];
          bits_left <= bits_left > 13'd8 ? bits_left - 13'd8 : 13'd0;
          if (bits_left <= 13'd8) out_state <= OUT_NEXT;
        end

        OUT_NEXT: begin
          circuit <= circuit + 4'd1;
          step <= '0;
          if (circuit == 4'd15)
            out_state <= OUT_LAND;
          else
            out_state <= OUT_CONTROL;
        end

        OUT_LAND: begin
          land_valid <= 1'b1;
          land_frame <= out_number;
          held <= 1'b1;
          held_number <= out_number;
          slot_read <= slot_read == 2'(SLOTS - 1) ? 2'd0 : slot_read + 2'd1;
          out_state <= OUT_IDLE;
        end

        default: out_state <= OUT_IDLE;
      endcase
    end
  end

endmodule
