// Loops the mapper into the demapper through a link model and checks every circuit's bits.
`timescale 1ps / 1ps
module tb_circuit_loop;
  import downpour_pkg::*;

  localparam int FRAMES = 200;
  localparam int DROP_FRAME = 120;          // frame lost after its start column, 0 for none
  localparam int CORRUPT_FRAME = 141;       // damaged header on the first frame of a new profile
  localparam int STALL_FRAME = 170;         // the link stops for 1.5 frames after this start
  localparam int SILENT_CIRCUIT = 3;        // line without clock from 8 to 10 ms

  logic clk = 0;
  logic rst = 1;
  always #6667 clk = !clk;

  // LINE SOURCES
  logic [15:0] rclk = '0, rdata = '0;
  logic [15:0] mode;
  bit   sent [16][$];

  assign mode = 16'hF000;                   // circuits 12 to 15 are DS1

  for (genvar c = 0; c < 16; c++) begin : source
    initial begin
      real half_ps;
      logic [22:0] state;
      state = 23'h1 + 23'(c * 977);
      half_ps = (mode[c] ? 1.0e12 / 1.544e6 : 1.0e12 / 2.048e6) / 2.0
                * (1.0 + (c - 8) * 6.0e-6);
      #(1000 * (c + 1));
      forever begin
        #(half_ps);
        if (c == SILENT_CIRCUIT && $realtime > 8.0e9 && $realtime < 10.0e9) continue;
        rclk[c] = 0;
        state = {state[21:0], state[22] ^ state[17]};
        rdata[c] = state[0];
        #(half_ps);
        rclk[c] = 1;
        sent[c].push_back(rdata[c]);
      end
    end
  end

  // DESIGN
  logic [3:0]  cur_profile = 4'd0;
  logic        table_read, table_ready;
  logic [3:0]  map_profile, demap_profile;
  logic [8:0]  map_index, demap_index;
  logic [17:0] map_data, demap_data;
  logic [7:0][12:0] payload_bytes;
  logic [7:0][15:0] list_crc;
  logic [7:0]       list_valid;
  logic        tx_valid, tx_ready, tx_sof, tx_eof;
  logic [31:0] tx_data;
  logic        rx_valid, rx_ready, rx_sof, rx_eof;
  logic [31:0] rx_data;
  logic        start_seen;
  logic [31:0] tick;
  logic        wr_valid;
  logic [3:0]  wr_circuit, wr_count;
  logic [7:0]  wr_data;
  logic        eth_ready;
  logic [31:0] eth_source;
  logic        eth_out_valid;
  logic [31:0] eth_out_data;
  logic [2:0]  eth_out_count;
  logic        frame_tick, frame_valid, land_valid, far_valid;
  logic [31:0] frame_count, frame_number, frame_stamp, land_frame;
  logic [15:0] hcrc_errors, length_mismatches, dropped_frames, container_errors, fill_events;
  logic [15:0] late_frames, skipped_frames;

  logic [15:0] los;
  bit          los_seen = 0;

  always_ff @(posedge clk) if (!rst && $realtime > 1.0e10 && los[SILENT_CIRCUIT]) los_seen <= 1;

  profile_table table_unit (
    .clk, .rst,
    .map_read(table_read), .map_profile, .map_index, .map_data,
    .demap_profile, .demap_index, .demap_data,
    .host_write(1'b0), .host_write_ready(), .host_profile(4'd0), .host_index(9'd0),
    .host_entry(18'd0), .host_size_write(1'b0), .host_size(13'd0), .host_check(1'b0),
    .ready(table_ready), .payload_bytes, .list_crc, .list_valid, .list_checking()
  );

  mapper map (
    .clk, .rst,
    .rclk_pin(rclk), .rdata_pin(rdata), .mode, .los, .line_valid(), .line_bit(),
    .frame_tick, .frame_count,
    .cur_profile, .ann(1'b0), .nxt_profile(cur_profile), .switch_frame(32'd0),
    .unu_mask(10'd0), .uack_mask(10'd0), .mism_mask(10'd0), .rdi(1'b0), .link_up(1'b1),
    .table_read, .table_profile(map_profile), .table_index(map_index), .table_data(map_data),
    .table_ready, .payload_bytes, .list_crc,
    .eth_valid(1'b1), .eth_ready, .eth_data(eth_source),
    .tx_valid, .tx_ready, .tx_data, .tx_sof, .tx_eof,
    .late_frames, .skipped_frames
  );

  demapper demap (
    .clk, .rst, .mode,
    .rx_valid, .rx_ready, .rx_data, .rx_sof, .rx_eof, .rx_error(1'b0), .start_seen, .tick,
    .table_profile(demap_profile), .table_index(demap_index), .table_data(demap_data),
    .table_ready, .payload_bytes,
    .wr_valid, .wr_circuit, .wr_data, .wr_count,
    .frame_valid, .frame_number, .frame_stamp, .switch_valid(), .switch_frame(),
    .land_valid, .land_frame,
    .far_valid, .far_fc(), .far_cur(), .far_nxt(), .far_ann(), .far_sw(), .far_lidx(),
    .far_rdi(), .far_link(), .far_lcrc(), .far_unu(), .far_uack(), .far_mism(),
    .eth_valid(eth_out_valid), .eth_data(eth_out_data), .eth_count(eth_out_count),
    .hcrc_errors, .length_mismatches, .dropped_frames, .container_errors, .fill_events,
    .error_words()
  );

  // LINK MODEL
  // A 512-word transmit FIFO whose frame leaves once 128 words are queued, one column in three
  // cycles, into a receive queue. Start columns are checked to leave 9,375 cycles apart.
  logic [33:0] fifo [512];
  logic [33:0] line [4096];
  int          fifo_write = 0, fifo_read = 0;
  int          line_write = 0, line_read = 0;
  int          pace = 0, stall = 0;
  int          sent_frames = 0;
  bit          sending = 0;
  int          last_start = 0, start_spacing_min = 1 << 30, start_spacing_max = 0;
  int          start_tick [256];
  int          stamp_errors = 0;

  always_ff @(posedge clk)
    if (frame_valid && frame_stamp != 32'(start_tick[frame_number % 256] + 1)) begin
      if (stamp_errors < 3) $display("frame %0d stamp %0d, start column at %0d", frame_number, frame_stamp, start_tick[frame_number % 256]);
      stamp_errors <= stamp_errors + 1;
    end

  assign tx_ready = fifo_write - fifo_read < 512;
  assign rx_valid = line_write != line_read;
  assign {rx_sof, rx_eof, rx_data} = line[line_read % 4096];

  always_ff @(posedge clk) begin
    tick <= rst ? 32'd0 : tick + 32'd1;
    pace <= pace == 2 ? 0 : pace + 1;
    if (stall != 0) stall <= stall - 1;
    start_seen <= 1'b0;
    if (tx_valid && tx_ready) begin
      fifo[fifo_write % 512] <= {tx_sof, tx_eof, tx_data};
      fifo_write <= fifo_write + 1;
    end
    if (pace == 0 && stall == 0 && fifo_write != fifo_read
        && (sending || fifo_write - fifo_read >= 128)) begin
      logic [33:0] word;
      word = fifo[fifo_read % 512];
      fifo_read <= fifo_read + 1;
      sending <= !word[32];
      if (word[33]) begin
        sent_frames <= sent_frames + 1;
        if (sent_frames > 2 && sent_frames < STALL_FRAME) begin
          start_spacing_min <= int'(tick) - last_start < start_spacing_min ? int'(tick) - last_start : start_spacing_min;
          start_spacing_max <= int'(tick) - last_start > start_spacing_max ? int'(tick) - last_start : start_spacing_max;
        end
        last_start <= int'(tick);
        if (sent_frames + 1 == STALL_FRAME) stall <= 3 * FRAME_CYCLES / 2;
        start_seen <= 1'b1;
        start_tick[word[31:0] % 256] <= int'(tick);
      end
      if (sent_frames + 32'(word[33]) == CORRUPT_FRAME && word[33]) word[7:0] = ~word[7:0];
      if (sent_frames + 32'(word[33]) != DROP_FRAME) begin
        line[line_write % 4096] <= word;
        line_write <= line_write + 1;
      end
    end
    if (rx_valid && rx_ready) line_read <= line_read + 1;
  end

  // ETHERNET
  // The source counts bytes. At the demapper every byte must follow the one before, except
  // where frames were lost: the dropped frame and the frames cut by the stall.
  logic [7:0] eth_next = 8'd0;
  logic [7:0] eth_expected = 8'd0;
  bit         eth_started = 0;
  int         eth_breaks = 0;

  assign eth_source = {eth_next, eth_next + 8'd1, eth_next + 8'd2, eth_next + 8'd3};

  always_ff @(posedge clk) begin
    if (eth_ready) eth_next <= eth_next + 8'd4;
    if (eth_out_valid) begin
      logic [7:0] expected;
      expected = eth_expected;
      for (int i = 0; i < int'(eth_out_count); i++) begin
        if (eth_started && eth_out_data[31 - 8 * i -: 8] != expected) eth_breaks++;
        expected = eth_out_data[31 - 8 * i -: 8] + 8'd1;
      end
      eth_expected <= expected;
      eth_started <= 1;
    end
  end

  // PROFILE STEPS
  always_ff @(posedge clk)
    if (frame_tick && frame_count % 20 == 19) cur_profile <= cur_profile == 4'd7 ? 4'd0 : cur_profile + 4'd1;

  // MAPPER DELAYS
  // Cycles from the tick to the frame's first and last word in the transmit FIFO, per profile.
  int tick_cycle = 0, frame_profile = 0;
  int first_word_delay [8], last_word_delay [8];

  initial for (int p = 0; p < 8; p++) begin
    first_word_delay[p] = 0;
    last_word_delay[p] = 0;
  end

  always_ff @(posedge clk) begin
    if (frame_tick) begin
      tick_cycle <= int'(tick);
      frame_profile <= int'(cur_profile);
    end
    if (tx_valid && tx_ready && tx_sof && sent_frames < STALL_FRAME - 1
        && int'(tick) - tick_cycle > first_word_delay[frame_profile])
      first_word_delay[frame_profile] <= int'(tick) - tick_cycle;
    if (tx_valid && tx_ready && tx_eof && sent_frames < STALL_FRAME - 1
        && int'(tick) - tick_cycle > last_word_delay[frame_profile])
      last_word_delay[frame_profile] <= int'(tick) - tick_cycle;
  end

  // DEFAULT LISTS
  // LCRC of each default list, bit by bit over three bytes an entry.
  function automatic logic [15:0] default_list_crc(int size);
    logic [15:0] crc = 16'hFFFF;
    for (int e = 0; e < 18; e++) begin
      logic [23:0] entry;
      entry = e < 16 ? 24'((e << 13) | 36) : e == 16 ? 24'((16 << 13) | (size - 592)) : 24'(31 << 13);
      for (int i = 23; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ (crc[15] ^ entry[i] ? 16'h1021 : 16'h0);
    end
    return crc;
  endfunction

  int list_errors = 0;
  bit lists_checked = 0;

  always_ff @(posedge clk)
    if (table_ready && !lists_checked) begin
      lists_checked <= 1;
      for (int p = 0; p < 8; p++)
        if (!list_valid[p] || list_crc[p] != default_list_crc(int'(payload_bytes[p]))) begin
          $display("list %0d: valid %b LCRC %h, expected %h", p, list_valid[p], list_crc[p],
                   default_list_crc(int'(payload_bytes[p])));
          list_errors++;
        end
    end

  // SINK
  bit     received [16][$];
  int     frames_landed = 0;
  int     last_land = -1;

  always_ff @(posedge clk) begin
    if (wr_valid)
      for (int i = 0; i < int'(wr_count); i++) received[wr_circuit].push_back(wr_data[7 - i]);
    if (land_valid) begin
      if (last_land >= 0 && land_frame != 32'(last_land + 1))
        $display("landed frame %0d after %0d", land_frame, last_land);
      last_land <= int'(land_frame);
      frames_landed <= frames_landed + 1;
    end
  end

  // Find where the source's bits start in the received stream, then count differences.
  // The silent circuit is aligned again on its last 5,000 bits, after its LOS has cleared.
  function automatic int compare(int c, output int errors, output int offset);
    int skip = c == SILENT_CIRCUIT ? received[c].size() - 5000 : 80 * 256;
    bit found = 0;
    errors = 0;
    offset = 0;
    if (received[c].size() < skip + 2000) return 0;
    for (int s = 0; s + 64 < sent[c].size() && !found; s++) begin
      bit same = 1;
      for (int k = 0; k < 64 && same; k++) same = sent[c][s + k] == received[c][skip + k];
      if (same) begin
        found = 1;
        offset = s - skip;
      end
    end
    if (!found) return 0;
    for (int r = skip; r < received[c].size() && r + offset < sent[c].size(); r++)
      if (received[c][r] != sent[c][r + offset]) errors++;
    return 1;
  endfunction

  initial begin
    int failures = 0;
    repeat (20) @(posedge clk);
    rst = 0;
    repeat (FRAMES * FRAME_CYCLES) @(posedge clk);
    for (int c = 0; c < 16; c++) begin
      int errors, offset;
      if (!compare(c, errors, offset)) begin
        $display("circuit %0d: no alignment, %0d bits received", c, received[c].size());
        failures++;
      end else begin
        $display("circuit %0d: %0d bits received, offset %0d, %0d bits differ",
                 c, received[c].size(), offset, errors);
        if (errors > (c == SILENT_CIRCUIT ? 0 : 1000)) failures++;
      end
    end
    $display("frames sent %0d landed %0d late %0d skipped %0d", sent_frames, frames_landed,
             late_frames, skipped_frames);
    for (int p = 0; p < 8; p++)
      $display("profile %0d: first word %0d cycles, last word %0d cycles after the tick",
               p, first_word_delay[p], last_word_delay[p]);
    $display("start column spacing %0d to %0d cycles, %0d frame stamps wrong", start_spacing_min,
             start_spacing_max, stamp_errors);
    if (stamp_errors != 0) failures++;
    $display("%0d breaks in the Ethernet bytes", eth_breaks);
    if (eth_breaks > 3) failures++;
    $display("%0d default lists wrong after reset", list_errors);
    if (!lists_checked || list_errors != 0) failures++;
    if (start_spacing_min != FRAME_CYCLES || start_spacing_max != FRAME_CYCLES) failures++;
    $display("hcrc %0d length %0d dropped %0d container %0d fill %0d", hcrc_errors,
             length_mismatches, dropped_frames, container_errors, fill_events);
    if (container_errors != 0) failures++;
    if (!los_seen) begin
      $display("circuit %0d never declared LOS", SILENT_CIRCUIT);
      failures++;
    end
    if (DROP_FRAME != 0 && fill_events == 0) failures++;
    if (CORRUPT_FRAME != 0 && (hcrc_errors != 1 || length_mismatches == 0)) failures++;
    if (STALL_FRAME != 0 && late_frames == 0) failures++;
    $display("%s tb_circuit_loop: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
