// One image's circuit path built from the units directly, on the top level's own clocking.
module tb_core_image #(
  parameter string NAME = "A",
  parameter real REFERENCE_PPM = 0.0
) (
  input  logic [15:0] mode,
  input  logic [15:0] line_rclk,
  input  logic [15:0] line_rdata,
  output logic [15:0] line_tclk,
  output logic [15:0] line_tdata,
  output logic        mdm_tx_clk,
  output logic [3:0]  mdm_tx_lane,
  input  logic        mdm_rx_clk,
  input  logic [3:0]  mdm_rx_lane
);
  import downpour_pkg::*;

  // CLOCKS AND RESETS
  logic ref_clk;
  logic board_reset_n = 0;
  logic [6:0] soft_reset = '0;
  logic core_clk, mem_clk, sdram_clk_shifted, eth_tx_clk, eth0_rx_clk, eth1_rx_clk;
  logic mdm_tx_bit_clk, mdm_tx_forward_clk, mdm_tx_word_clk, mdm_rx_bit_clk, mdm_rx_word_clk;
  logic core_reset, mem_reset, eth_tx_reset, eth0_rx_reset, eth1_rx_reset, mdm_tx_reset, mdm_rx_reset;
  logic mdm_tx_phy_reset, mdm_rx_phy_reset, pll_a_locked, pll_b_locked, mdm_rx_clock_lost;

  tb_clock #(.FREQUENCY_HZ(25.0e6), .OFFSET_PPM(REFERENCE_PPM)) reference (.clk(ref_clk));

  clock_reset clocks (
    .ref_clk, .ref_clk_a(ref_clk), .board_reset_n, .mdm_rx_clk, .eth0_rxc(1'b0), .eth1_rxc(1'b0), .soft_reset,
    .core_clk, .mem_clk, .sdram_clk_shifted, .eth_tx_clk, .eth0_rx_clk, .eth1_rx_clk,
    .mdm_tx_bit_clk, .mdm_tx_forward_clk, .mdm_tx_word_clk, .mdm_rx_bit_clk, .mdm_rx_word_clk,
    .core_reset, .mem_reset, .eth_tx_reset, .eth0_rx_reset, .eth1_rx_reset, .mdm_tx_reset, .mdm_rx_reset,
    .mdm_tx_phy_reset, .mdm_rx_phy_reset, .pll_a_locked, .pll_b_locked, .mdm_rx_clock_lost
  );

  initial #(200.0) board_reset_n = 1;

  // PROFILE TABLE AND MAPPER
  logic        table_read, table_ready;
  logic [3:0]  map_profile, demap_profile;
  logic [8:0]  map_index, demap_index;
  logic [17:0] map_data, demap_data;
  logic [PROFILES-1:0][12:0] payload_bytes;
  logic [PROFILES-1:0][15:0] list_crc;
  logic        frame_tick;
  logic [31:0] frame_count;
  logic [3:0]  cur_profile, nxt_profile;
  logic        ann;
  logic [31:0] announced_frame;
  logic        tx_valid, tx_ready, tx_sof, tx_eof, eth_ready;
  logic [31:0] tx_data;
  logic [15:0] los, late_frames, skipped_frames;
  logic        modem_link_up, locked;

  profile_table table_unit (
    .clk(core_clk), .rst(core_reset),
    .map_read(table_read), .map_profile, .map_index, .map_data,
    .demap_profile, .demap_index, .demap_data,
    .host_write(1'b0), .host_write_ready(), .host_profile(4'd0), .host_index(9'd0),
    .host_entry(18'd0), .host_size_write(1'b0), .host_size(13'd0), .host_check(1'b0),
    .ready(table_ready), .payload_bytes, .list_crc, .list_valid(), .list_checking()
  );

  mapper map (
    .clk(core_clk), .rst(core_reset),
    .rclk_pin(line_rclk), .rdata_pin(line_rdata), .mode, .los, .line_valid(), .line_bit(),
    .frame_tick, .frame_count,
    .cur_profile, .ann, .nxt_profile, .switch_frame(announced_frame),
    .unu_mask(10'd0), .uack_mask(10'd0), .mism_mask(10'd0), .rdi(!locked), .link_up(modem_link_up),
    .table_read, .table_profile(map_profile), .table_index(map_index), .table_data(map_data),
    .table_ready, .payload_bytes, .list_crc,
    .eth_valid(1'b1), .eth_ready, .eth_data(GFP_IDLE),
    .tx_valid, .tx_ready, .tx_data, .tx_sof, .tx_eof,
    .late_frames, .skipped_frames
  );

  // LINK
  logic [15:0] tx_lane_bits, rx_lane_bits;
  logic        tx_word_valid, tx_word_ready, rx_word_valid, rx_word_error;
  logic [63:0] tx_word, rx_word;
  logic [15:0] frames_sent, underruns, stray_words;
  logic [15:0] code_errors, disparity_errors, realigns, deskew_losses, framing_errors, dropped_words;
  logic        rx_valid, rx_ready, rx_sof, rx_eof, rx_error, frame_start, clock_lost, link_down;
  logic [31:0] rx_data;
  logic        ctl_tx_valid, ctl_tx_ready, ctl_tx_acked, ctl_rx_valid;
  logic [7:0]  ctl_tx_type, ctl_rx_type;
  logic [39:0] ctl_tx_arg, ctl_rx_arg;
  logic [15:0] crc_errors, repeats;
  logic        tx_count_valid, rx_count_valid;
  logic [8:0]  tx_count_index, rx_count_index;
  logic [15:0] tx_count_amount, rx_count_amount;

  mdm_link_tx link_tx (
    .core_clk, .rst(core_reset), .frame_valid(tx_valid), .frame_ready(tx_ready), .frame_data(tx_data),
    .frame_sof(tx_sof), .frame_eof(tx_eof), .frame_level(),
    .count_valid(tx_count_valid), .count_ready(1'b1), .count_index(tx_count_index), .count_amount(tx_count_amount),
    .tx_word_clk(mdm_tx_word_clk), .tx_rst(mdm_tx_reset),
    .ctl_valid(tx_word_valid), .ctl_ready(tx_word_ready), .ctl_word(tx_word),
    .tx_lane_bits, .frames_sent, .underruns, .stray_words
  );

  mdm_tx_phy tx_phy (
    .bit_clk(mdm_tx_bit_clk), .forward_clk(mdm_tx_forward_clk), .word_clk(mdm_tx_word_clk),
    .phy_reset(mdm_tx_phy_reset), .lane_bits(tx_lane_bits), .lane_pins(mdm_tx_lane), .clock_pin(mdm_tx_clk)
  );

  mdm_rx_phy rx_phy (
    .bit_clk(mdm_rx_bit_clk), .word_clk(mdm_rx_word_clk), .phy_reset(mdm_rx_phy_reset),
    .lane_pins(mdm_rx_lane), .lane_bits(rx_lane_bits)
  );

  mdm_link_rx link_rx (
    .rx_word_clk(mdm_rx_word_clk), .rx_rst(mdm_rx_reset), .rx_lane_bits,
    .ctl_valid(rx_word_valid), .ctl_word(rx_word), .ctl_error(rx_word_error),
    .code_errors, .disparity_errors, .realigns, .deskew_losses, .framing_errors, .dropped_words,
    .core_clk, .rst(core_reset), .count_valid(rx_count_valid), .count_ready(1'b1), .count_index(rx_count_index),
    .count_amount(rx_count_amount), .frame_valid(rx_valid), .frame_ready(rx_ready), .frame_data(rx_data),
    .frame_sof(rx_sof), .frame_eof(rx_eof), .frame_error(rx_error), .frame_start,
    .modem_link_up, .clock_lost, .link_down
  );

  link_control control (
    .core_clk, .rst(core_reset), .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg,
    .ctl_tx_acked, .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg, .modem_link_up, .crc_errors, .repeats,
    .tx_word_clk(mdm_tx_word_clk), .tx_rst(mdm_tx_reset), .tx_word_valid, .tx_word_ready, .tx_word,
    .rx_word_clk(mdm_rx_word_clk), .rx_rst(mdm_rx_reset), .rx_word_valid, .rx_word, .rx_word_error
  );

  tb_handshake handshake (
    .clk(core_clk), .rst(core_reset), .frame_count,
    .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg, .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg,
    .cur_profile, .ann, .nxt_profile, .switch_frame(announced_frame)
  );

  // DEMAPPER AND RECOVERY
  logic [31:0] tick;
  logic        wr_valid;
  logic [3:0]  wr_circuit, wr_count;
  logic [7:0]  wr_data;
  logic        frame_valid, switch_valid, land_valid, far_valid, far_restart;
  logic [31:0] frame_number, frame_stamp, switch_frame, land_frame;
  logic [15:0] hcrc_errors, length_mismatches, dropped_frames, container_errors, fill_events, error_words;
  logic [15:0] restarts, container_error, fill_event;
  logic        trk_valid;
  logic [2:0]  trk_code;
  logic [31:0] trk_frame, trk_residual, trk_offset;
  logic [55:0] trk_instant;
  logic [37:0] trk_period;
  logic        upd_valid, upd_slip, upd_gear, upd_ais, lof;
  logic [3:0]  upd_circuit;
  logic [1:0]  upd_kind;
  logic [31:0] upd_frame, upd_error;
  logic [19:0] upd_base;
  logic [15:0][15:0] slips;

  demapper demap (
    .clk(core_clk), .rst(core_reset), .mode,
    .rx_valid, .rx_ready, .rx_data, .rx_sof, .rx_eof, .rx_error, .start_seen(frame_start), .tick,
    .table_profile(demap_profile), .table_index(demap_index), .table_data(demap_data),
    .table_ready, .payload_bytes,
    .wr_valid, .wr_circuit, .wr_data, .wr_count,
    .frame_valid, .frame_number, .frame_stamp, .switch_valid, .switch_frame, .land_valid, .land_frame,
    .restart(far_restart),
    .far_valid, .far_fc(), .far_cur(), .far_nxt(), .far_ann(), .far_sw(), .far_lidx(),
    .far_rdi(), .far_link(), .far_lcrc(), .far_unu(), .far_uack(), .far_mism(),
    .eth_valid(), .eth_data(), .eth_count(),
    .hcrc_errors, .length_mismatches, .dropped_frames, .container_errors, .fill_events, .error_words,
    .restarts, .container_error, .fill_event
  );

  recovery_channel recovery (
    .clk(core_clk), .rst(core_reset), .mode, .enable(16'hFFFF),
    .frame_valid, .frame_number, .frame_stamp, .switch_valid, .switch_frame, .link_down(link_down || far_restart),
    .land_valid, .land_frame, .wr_valid, .wr_circuit, .wr_data, .wr_count,
    .tclk(line_tclk), .tdata(line_tdata),
    .tick, .upd_valid, .upd_circuit, .upd_frame, .upd_kind, .upd_error, .upd_integral(),
    .upd_freq(), .upd_base, .upd_gear, .upd_ais, .upd_slip,
    .trk_valid, .trk_frame, .trk_code, .trk_residual, .trk_instant, .trk_period,
    .trk_offset, .lof, .locked,
    .early_count(), .stale_count(), .outlier_count(), .lof_count(), .land_ignored_count(),
    .land_dropped_count(), .slips
  );

  // OBSERVATION
  int lof_events = 0;
  int slip_updates = 0;
  longint core_edges = 0;
  longint unsigned reported [int];
  int container_pulses = 0, fill_pulses = 0;

  tb_recovery_watch #(.NAME(NAME)) watch (
    .clk(core_clk), .rst(core_reset), .frame_valid, .frame_number, .restart(far_restart), .lof, .locked,
    .upd_valid, .upd_circuit, .upd_kind, .upd_ais, .upd_slip, .trk_valid, .trk_code, .trk_frame
  );

  // A frame_valid forced 20 cycles after a real one breaks the spacing rule on purpose. The
  // demapper clears the register only at its next edge, so the planted pulse lasts two cycles.
  task automatic plant_frame();
    @(posedge core_clk iff frame_valid);
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    force frame_valid = 1'b1;
    @(negedge core_clk);
    release frame_valid;
  endtask

  bit trace = $test$plusargs("trace");

  always @(posedge core_clk) begin
    core_edges++;
    if (lof) lof_events++;
    if (upd_valid && upd_slip) slip_updates++;
    if (rx_count_valid) reported[rx_count_index] += rx_count_amount;
    if (tx_count_valid) reported[tx_count_index] += tx_count_amount;
    container_pulses += $countones(container_error);
    fill_pulses += $countones(fill_event);
    if (trace && upd_valid && upd_circuit == 0)
      $display("%0.3f us image %s circuit 0: pass kind %0d frame %0d error %0d base %0d ais %b slip %b",
               $realtime / 1000.0, NAME, upd_kind, upd_frame, $signed(upd_error), upd_base, upd_ais, upd_slip);
    if (trace && lof) $display("%0.3f us image %s: loss of frame", $realtime / 1000.0, NAME);
    if (trace && trk_valid)
      $display("%0.3f us image %s: tracker frame %0d code %0d residual %0d instant %0.4f period %0.5f offset %0d",
               $realtime / 1000.0, NAME, trk_frame, trk_code, $signed(trk_residual), real'(trk_instant) / 16777216.0,
               real'(trk_period) / 16777216.0, $signed(trk_offset));
    if (trace && frame_valid)
      $display("%0.3f us image %s: frame %0d stamp %0d, locked %b", $realtime / 1000.0, NAME, frame_number,
               frame_stamp, locked);
  end

  function automatic longint unsigned reported_sum(int index);
    return reported.exists(index) ? reported[index] : 0;
  endfunction

  function automatic string summary();
    return $sformatf("image %s: frames sent %0d, late %0d, skipped %0d; link rx code %0d, disparity %0d, realign %0d, deskew %0d, framing %0d, dropped words %0d; control CRC %0d, repeats %0d; demapper HCRC %0d, length %0d, dropped %0d, container %0d, fill %0d; loss of frame %0d, slips %0d, profile %0d; increments code %0d, disparity %0d, realign %0d, deskew %0d, framing %0d, underrun %0d, container %0d, fill %0d",
                     NAME, frames_sent, late_frames, skipped_frames, code_errors, disparity_errors, realigns,
                     deskew_losses, framing_errors, dropped_words, crc_errors, repeats, hcrc_errors,
                     length_mismatches, dropped_frames, container_errors, fill_events, lof_events,
                     slip_updates, cur_profile, reported_sum('h10B), reported_sum('h10E), reported_sum('h106),
                     reported_sum('h107), reported_sum('h10F), reported_sum('h112), container_pulses, fill_pulses);
  endfunction
endmodule
