// Builds each radio frame from the header, the line containers and the Ethernet stream.
module mapper
  import downpour_pkg::*;
#(
  parameter int PROFILE_COUNT = downpour_pkg::PROFILES
) (
  input  logic        clk,
  input  logic        rst,

  // LINE PORTS
  input  logic [15:0] rclk_pin,
  input  logic [15:0] rdata_pin,
  input  logic [15:0] mode,
  output logic [15:0] los,
  output logic [15:0] line_valid,
  output logic [15:0] line_bit,

  // FRAME TIMING
  output logic        frame_tick,
  output logic [31:0] frame_count,          // FC of the frame that the next tick starts

  // HANDSHAKE, SAMPLED AT THE TICK
  input  logic [3:0]  cur_profile,
  input  logic        ann,
  input  logic [3:0]  nxt_profile,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] switch_frame,         // the header carries the low half
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  unu_mask,
  input  logic [9:0]  uack_mask,
  input  logic [9:0]  mism_mask,
  input  logic        rdi,
  input  logic        link_up,

  // PROFILE TABLE, FIRST PORT
  output logic        table_read,
  output logic [3:0]  table_profile,
  output logic [8:0]  table_index,
  input  logic [17:0] table_data,
  input  logic        table_ready,
  input  logic [PROFILE_COUNT-1:0][12:0] payload_bytes,
  input  logic [PROFILE_COUNT-1:0][15:0] list_crc,

  // ETHERNET STREAM, FIRST BYTE IN BITS 31:24
  input  logic        eth_valid,
  output logic        eth_ready,
  input  logic [31:0] eth_data,

  // LINK TRANSMIT FIFO
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic        tx_sof,
  output logic        tx_eof,

  output logic [15:0] late_frames,
  output logic [15:0] skipped_frames
);

  localparam logic [1:0] KIND_PAD = 2'd0;
  localparam logic [1:0] KIND_CIRCUIT = 2'd1;
  localparam logic [1:0] KIND_ETHERNET = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;
  localparam logic [5:0] GUARD_CYCLES = 6'd40;   // two scans and the header CRC
  localparam int OUT_DEPTH = 8;
  localparam logic [9:0] PROFILE_MASK = 10'((1 << PROFILE_COUNT) - 1);

  // FRAME TIMER
  logic [13:0] timer;
  logic [3:0]  list_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
      frame_tick <= 1'b0;
      frame_count <= '0;
      list_index <= '0;
    end else begin
      timer <= timer == 14'(FRAME_CYCLES - 1) ? 14'd0 : timer + 14'd1;
      frame_tick <= timer == 14'(FRAME_CYCLES - 1);
      if (frame_tick) begin
        frame_count <= frame_count + 32'd1;
        list_index <= (frame_count == '1 || list_index == 4'(PROFILE_COUNT - 1)) ? 4'd0 : list_index + 4'd1;
      end
    end
  end

  // LINE PORTS
  logic [15:0]      byte_valid, byte_ready, byte_half;
  logic [7:0]       byte_data [16];
  logic [5:0]       byte_offset [16];
  logic [7:0]       closed_control [16];
  logic [7:0]       closed_tail [16];
  logic [8:0]       closed_count [16];

  for (genvar c = 0; c < 16; c++) begin : port
    line_ingress ingress (
      .clk(clk),
      .rst(rst),
      .rclk_pin(rclk_pin[c]),
      .rdata_pin(rdata_pin[c]),
      .mode(mode[c]),
      .frame_tick(frame_tick),
      .line_valid(line_valid[c]),
      .line_bit(line_bit[c]),
      .byte_valid(byte_valid[c]),
      .byte_ready(byte_ready[c]),
      .byte_data(byte_data[c]),
      .byte_offset(byte_offset[c]),
      .byte_half(byte_half[c]),
      .closed_control(closed_control[c]),
      .closed_tail(closed_tail[c]),
      .closed_count(closed_count[c]),
      .los(los[c])
    );
  end

  // CONTAINER WRITES
  // Words issue in even cycles and container bytes are written in odd ones, so the frame's
  // first words, which the transmitter waits for before its start column, take a fixed time.
  // The scan visits every port once in 32 cycles, far more often than a line finishes a byte.
  logic        phase;                       // a write may take the RAM ports
  logic [3:0]  scan;
  logic        write_valid;
  logic [10:0] write_address;
  logic [7:0]  write_data;
  logic        window_half;

  assign byte_ready = !phase ? 16'(byte_valid[scan]) << scan : 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      scan <= '0;
      write_valid <= 1'b0;
      window_half <= 1'b0;
    end else begin
      phase <= frame_tick || !phase;
      if (!phase) scan <= scan + 4'd1;
      write_valid <= !phase && byte_valid[scan];
      write_address <= {byte_half[scan], scan, byte_offset[scan]};
      write_data <= byte_data[scan];
      if (frame_tick) window_half <= !window_half;
    end
  end

  // FRAME SEQUENCE
  typedef enum logic [1:0] {IDLE, GUARD, HEADER, BODY} frame_state_t;
  frame_state_t state;
  logic [5:0]   guard;
  logic [1:0]   header_word;
  logic         abort;
  logic [111:0] header_now;
  logic [111:0] header_body;
  logic [111:0] crc_shift;
  logic [15:0]  header_crc;
  logic [127:0] header;
  logic         start_frame;
  logic         profile_ok;

  logic         advance;
  logic         walker_valid;
  logic [1:0]   walker_kind;
  logic [3:0]   walker_circuit;
  logic [5:0]   walker_offset;
  logic [2:0]   walker_count;
  logic         walker_last;
  logic         raw_valid, raw_ready, raw_last;
  logic [1:0]   raw_kind;
  logic [3:0]   raw_circuit;
  logic [5:0]   raw_offset;
  logic [2:0]   raw_count;

  assign header = {header_body, header_crc};
  assign header_now = {frame_count,
                       cur_profile, ann ? nxt_profile : cur_profile,
                       switch_frame[15:0],
                       ann, list_index, rdi, link_up, 1'b0,
                       list_crc[list_index],
                       unu_mask & PROFILE_MASK, uack_mask & PROFILE_MASK, mism_mask & PROFILE_MASK,
                       2'b00};
  assign profile_ok = cur_profile < 4'(PROFILE_COUNT);
  assign start_frame = frame_tick && table_ready && profile_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      abort <= 1'b0;
      late_frames <= '0;
      skipped_frames <= '0;
    end else begin
      if (advance && abort) abort <= 1'b0;

      case (state)
        GUARD: begin
          guard <= guard + 6'd1;
          if (guard < 6'd14) begin
            header_crc <= crc16_byte(header_crc, crc_shift[111:104]);
            crc_shift <= crc_shift << 8;
          end
          if (guard == GUARD_CYCLES - 6'd1) begin
            state <= HEADER;
            header_word <= 2'd0;
          end
        end
        HEADER:
          if (advance && !abort) begin
            header_word <= header_word + 2'd1;
            if (header_word == 2'd3) state <= BODY;
          end
        BODY:
          if (advance && !abort && walker_last) state <= IDLE;
        default: ;
      endcase

      if (frame_tick) begin
        if (state == HEADER || state == BODY) begin
          abort <= 1'b1;
          late_frames <= late_frames + 16'd1;
        end
        if (!start_frame) begin
          state <= IDLE;
          skipped_frames <= skipped_frames + 16'd1;
        end else begin
          state <= GUARD;
          guard <= '0;
          header_crc <= CRC16_INIT;
          header_body <= header_now;
          crc_shift <= header_now;
        end
      end
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  run_walker #(.BYTE_STEP(1'b0)) walker (
    .clk(clk),
    .rst(rst),
    .start(start_frame),
    .profile(cur_profile),
    .body_bytes(payload_bytes[cur_profile] - 13'd16),
    .table_read(table_read),
    .table_profile(table_profile),
    .table_index(table_index),
    .table_data(table_data),
    .segment_valid(raw_valid),
    .segment_ready(raw_ready),
    .segment_kind(raw_kind),
    .segment_circuit(raw_circuit),
    .segment_offset(raw_offset),
    .segment_lane(),
    .segment_count(raw_count),
    .segment_word(),
    .segment_last(raw_last)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The walker's segments pass a register slice, so the issue test and the walker's own logic
  // fall in different cycles. The walker fills the slice during the header, and a new frame
  // empties it.
  stream_register #(.WIDTH(16)) segment_slice (
    .clk(clk), .rst(rst || start_frame),
    .in_valid(raw_valid), .in_ready(raw_ready),
    .in_data({raw_kind, raw_circuit, raw_offset, raw_count, raw_last}),
    .out_valid(walker_valid), .out_ready(state == BODY && !abort && advance),
    .out_data({walker_kind, walker_circuit, walker_offset, walker_count, walker_last})
  );

  // SEGMENT SOURCE
  // A frame cut short by the next tick is closed with ones and an early eof, so the far end
  // finds its length wrong and drops it.
  logic       segment_valid;
  logic [1:0] segment_kind;
  logic [3:0] segment_circuit;
  logic [5:0] segment_offset;
  logic [2:0] segment_count;
  logic       segment_sof, segment_eof;
  logic [1:0] build_lane;

  always_comb begin
    segment_valid = 1'b0;
    segment_kind = KIND_PAD;
    segment_circuit = walker_circuit;
    segment_offset = walker_offset;
    segment_count = 3'd4 - 3'(build_lane);
    segment_sof = 1'b0;
    segment_eof = 1'b0;
    if (abort) begin
      segment_valid = 1'b1;
      segment_eof = 1'b1;
    end else if (state == HEADER) begin
      segment_valid = 1'b1;
      segment_kind = KIND_HEADER;
      segment_offset = {2'b00, header_word, 2'b00};
      segment_sof = header_word == 2'd0;
    end else if (state == BODY) begin
      segment_valid = walker_valid;
      segment_kind = walker_kind;
      segment_count = walker_count;
      segment_eof = walker_last;
    end
  end

  // WORD ASSEMBLY
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] circuit;
    logic [5:0] offset;
  } lane_t;

  lane_t [3:0] build;
  lane_t [3:0] word;
  logic       word_valid, word_sof, word_eof;
  logic [2:0] word_need;                    // Ethernet lanes of word, counted as it is built
  logic       issue;
  logic [2:0] lane_end;

  assign advance = segment_valid && (!word_valid || issue);
  assign lane_end = 3'(build_lane) + segment_count;

  // Whole lanes are assigned, because Icarus rejects a member write through a variable index.
  lane_t [3:0] merged;
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) >= 3'(build_lane) && 3'(i) < lane_end)
        merged[i] = {segment_kind, segment_circuit, 6'(segment_offset + 6'(i) - 6'(build_lane))};
      else
        merged[i] = build[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_lane <= '0;
      word_valid <= 1'b0;
    end else begin
      if (issue) word_valid <= 1'b0;
      if (advance) begin
        build <= merged;
        build_lane <= lane_end[1:0];
        if (lane_end[2]) begin
          word <= merged;
          word_need <= 3'(merged[0].kind == KIND_ETHERNET) + 3'(merged[1].kind == KIND_ETHERNET)
                     + 3'(merged[2].kind == KIND_ETHERNET) + 3'(merged[3].kind == KIND_ETHERNET);
          word_valid <= 1'b1;
          word_sof <= segment_sof;
          word_eof <= segment_eof;
        end
      end
    end
  end

  // ETHERNET STAGING
  logic [63:0] staged;
  logic [3:0]  staged_count;
  logic [3:0]  ethernet_lanes;
  logic [2:0]  ethernet_need;
  logic [2:0]  ethernet_index [4];
  logic [63:0] staged_next;
  logic [3:0]  staged_left;

  always_comb begin
    ethernet_need = '0;
    for (int i = 0; i < 4; i++) begin
      ethernet_index[i] = ethernet_need;
      ethernet_lanes[i] = word[i].kind == KIND_ETHERNET;
      ethernet_need = ethernet_need + 3'(ethernet_lanes[i]);
    end
  end

  assign eth_ready = !rst && staged_count <= 4'd4;
  assign staged_left = staged_count - (issue ? 4'(word_need) : 4'd0);

  always_comb begin
    staged_next = staged << (issue ? 8 * word_need : 0);
    if (eth_valid && eth_ready) staged_next[63 - 8 * staged_left -: 32] = eth_data;
  end

  always_ff @(posedge clk) begin
    if (rst) staged_count <= '0;
    else begin
      staged <= staged_next;
      staged_count <= staged_left + (eth_valid && eth_ready ? 4'd4 : 4'd0);
    end
  end

  // ISSUE
  logic [3:0] reserved;
  logic       read_half;
  logic [10:0] ram_address [4];
  logic       issued, issued_sof, issued_eof;
  logic [3:0] issued_ram;
  logic [7:0] issued_byte [4];
  logic [7:0] ram_data [4];

  assign read_half = !window_half;
  // The Ethernet lane count comes from a register, to keep the word's lane kinds off the path
  // from issue through the walker.
  assign issue = word_valid && !phase && reserved < 4'(OUT_DEPTH)
                 && staged_count >= 4'(word_need);

  always_comb
    for (int i = 0; i < 4; i++) ram_address[i] = {read_half, word[i].circuit, word[i].offset};

  always_ff @(posedge clk) begin
    issued <= !rst && issue;
    issued_sof <= word_sof;
    issued_eof <= word_eof;
    for (int i = 0; i < 4; i++) begin
      logic [3:0] c;
      logic [5:0] payload;
      c = word[i].circuit;
      payload = word[i].offset - 6'd3;
      issued_ram[i] <= 1'b0;
      case (word[i].kind)
        KIND_CIRCUIT:
          if (word[i].offset < 6'd3) issued_byte[i] <= closed_control[c];
          else if (payload < closed_count[c][8:3]) issued_ram[i] <= 1'b1;
          else if (payload == closed_count[c][8:3] && closed_count[c][2:0] != 0)
            issued_byte[i] <= closed_tail[c];
          else issued_byte[i] <= 8'hFF;
        KIND_ETHERNET: issued_byte[i] <= staged[63 - 8 * ethernet_index[i] -: 8];
        KIND_HEADER: issued_byte[i] <= header[127 - 8 * word[i].offset[3:0] -: 8];
        default: issued_byte[i] <= 8'hFF;
      endcase
    end
  end

  // CONTAINER RAM
  // Two copies give four read ports, lanes 0 and 2 on the ports that also take writes.
  for (genvar k = 0; k < 2; k++) begin : copy
    circuit_ram #(.WIDTH(8), .DEPTH(2048)) container (
      .clk(clk),
      .a_write(write_valid),
      .a_address(write_valid ? write_address : ram_address[2 * k]),
      .a_wdata(write_data),
      .a_rdata(ram_data[2 * k]),
      .b_address(ram_address[2 * k + 1]),
      .b_rdata(ram_data[2 * k + 1])
    );
  end

  // OUTPUT
  logic        out_push;
  logic [33:0] out_word;
  logic [33:0] out_memory [OUT_DEPTH];
  logic [2:0]  out_write, out_read;
  logic [3:0]  out_count;

  always_ff @(posedge clk) begin
    out_push <= !rst && issued;
    out_word[33:32] <= {issued_sof, issued_eof};
    for (int i = 0; i < 4; i++)
      out_word[31 - 8 * i -: 8] <= issued_ram[i] ? ram_data[i] : issued_byte[i];
  end

  always_ff @(posedge clk) if (out_push) out_memory[out_write] <= out_word;

  assign tx_valid = out_count != 0;
  assign {tx_sof, tx_eof, tx_data} = out_memory[out_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write <= '0;
      out_read <= '0;
      out_count <= '0;
      reserved <= '0;
    end else begin
      if (out_push) out_write <= out_write + 3'd1;
      if (tx_valid && tx_ready) out_read <= out_read + 3'd1;
      out_count <= out_count + 4'(out_push) - 4'(tx_valid && tx_ready);
      reserved <= reserved + 4'(issue) - 4'(tx_valid && tx_ready);
    end
  end

endmodule
