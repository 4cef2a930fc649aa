// Circuit path of one image: line ports, mapper, modem link, demapper, recovery channels and host.
module circuit_core
  import downpour_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        mdm_tx_word_clk,
  input  logic        mdm_tx_reset,
  input  logic        mdm_rx_word_clk,
  input  logic        mdm_rx_reset,

  input  logic [15:0] line_rclk,              // asynchronous pins
  input  logic [15:0] line_rdata,             // asynchronous pins
  output logic [15:0] line_tclk,
  output logic [15:0] line_tdata,

  output logic [15:0] tx_lane_bits,
  input  logic [15:0] rx_lane_bits,

  input  logic        spi_sck,                // asynchronous pins
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        irq_n,
  output logic [6:0]  soft_reset
);

  // PROFILE TABLE AND MAPPER
  logic        table_read, table_ready;
  logic [3:0]  map_profile, demap_profile;
  logic [8:0]  map_index, demap_index;
  logic [17:0] map_data, demap_data;
  logic        host_table_write, host_table_ready, host_table_check;
  logic [3:0]  host_table_profile;
  logic [8:0]  host_table_index;
  logic [17:0] host_table_entry;
  logic [PROFILES-1:0][12:0] payload_bytes;
  logic [PROFILES-1:0][15:0] list_crc;
  logic [PROFILES-1:0]       list_valid, list_checking;

  profile_table table_unit (
    .clk(core_clk), .rst(core_reset),
    .map_read(table_read), .map_profile, .map_index, .map_data,
    .demap_profile, .demap_index, .demap_data,
    .host_write(host_table_write), .host_write_ready(host_table_ready), .host_profile(host_table_profile),
    .host_index(host_table_index), .host_entry(host_table_entry),
    .host_size_write(1'b0), .host_size(13'd0), .host_check(host_table_check),
    .ready(table_ready), .payload_bytes, .list_crc, .list_valid, .list_checking
  );

  logic [15:0] circuit_enable, circuit_mode;
  logic        frame_tick;
  logic [31:0] frame_count;
  logic [3:0]  cur_profile, nxt_profile;
  logic        ann, rdi, link_up;
  logic [31:0] announced_frame;
  logic [9:0]  unu_mask, uack_mask, mism_mask;
  logic        tx_valid, tx_ready, tx_sof, tx_eof;
  logic [31:0] tx_data;
  logic [15:0] los;

  mapper map (
    .clk(core_clk), .rst(core_reset),
    .rclk_pin(line_rclk), .rdata_pin(line_rdata), .mode(circuit_mode), .los, .line_valid(), .line_bit(),
    .frame_tick, .frame_count,
    .cur_profile, .ann, .nxt_profile, .switch_frame(announced_frame),
    .unu_mask, .uack_mask, .mism_mask, .rdi, .link_up,
    .table_read, .table_profile(map_profile), .table_index(map_index), .table_data(map_data),
    .table_ready, .payload_bytes, .list_crc,
    .eth_valid(1'b1), .eth_ready(), .eth_data(downpour_pkg::GFP_IDLE),
    .tx_valid, .tx_ready, .tx_data, .tx_sof, .tx_eof,
    .late_frames(), .skipped_frames()
  );

  // MODEM LINK
  logic        tx_word_valid, tx_word_ready, rx_word_valid, rx_word_error;
  logic [63:0] tx_word, rx_word;
  logic        rx_valid, rx_ready, rx_sof, rx_eof, rx_error, frame_start, link_down;
  logic [31:0] rx_data;
  logic        ctl_tx_valid, ctl_tx_ready, ctl_rx_valid, modem_link_up;
  logic [7:0]  ctl_tx_type, ctl_rx_type;
  logic [39:0] ctl_tx_arg, ctl_rx_arg;
  logic [15:0] control_crc_errors, control_repeats;

  mdm_link_tx link_tx (
    .core_clk, .rst(core_reset), .frame_valid(tx_valid), .frame_ready(tx_ready), .frame_data(tx_data),
    .frame_sof(tx_sof), .frame_eof(tx_eof), .frame_level(),
    .tx_word_clk(mdm_tx_word_clk), .tx_rst(mdm_tx_reset),
    .ctl_valid(tx_word_valid), .ctl_ready(tx_word_ready), .ctl_word(tx_word),
    .tx_lane_bits, .frames_sent(), .underruns(), .stray_words()
  );

  mdm_link_rx link_rx (
    .rx_word_clk(mdm_rx_word_clk), .rx_rst(mdm_rx_reset), .rx_lane_bits,
    .ctl_valid(rx_word_valid), .ctl_word(rx_word), .ctl_error(rx_word_error),
    .code_errors(), .disparity_errors(), .realigns(), .deskew_losses(), .framing_errors(), .dropped_words(),
    .core_clk, .rst(core_reset), .frame_valid(rx_valid), .frame_ready(rx_ready), .frame_data(rx_data),
    .frame_sof(rx_sof), .frame_eof(rx_eof), .frame_error(rx_error), .frame_start,
    .modem_link_up, .clock_lost(), .link_down
  );

  link_control control (
    .core_clk, .rst(core_reset), .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg,
    .ctl_tx_acked(), .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg, .modem_link_up,
    .crc_errors(control_crc_errors), .repeats(control_repeats),
    .tx_word_clk(mdm_tx_word_clk), .tx_rst(mdm_tx_reset), .tx_word_valid, .tx_word_ready, .tx_word,
    .rx_word_clk(mdm_rx_word_clk), .rx_rst(mdm_rx_reset), .rx_word_valid, .rx_word, .rx_word_error
  );

  // DEMAPPER
  logic [31:0] tick;
  logic        wr_valid;
  logic [3:0]  wr_circuit, wr_count;
  logic [7:0]  wr_data;
  logic        frame_valid, switch_valid, land_valid;
  logic [31:0] frame_number, frame_stamp, switch_frame, land_frame;
  logic        far_valid, far_ann;
  logic [3:0]  far_cur, far_nxt, far_lidx;
  logic [15:0] far_lcrc;
  logic [9:0]  far_unu, far_uack, far_mism;
  logic [15:0] hcrc_errors, length_mismatches, dropped_frames;
  logic        far_restart;

  demapper demap (
    .clk(core_clk), .rst(core_reset), .mode(circuit_mode),
    .rx_valid, .rx_ready, .rx_data, .rx_sof, .rx_eof, .rx_error, .start_seen(frame_start), .tick,
    .table_profile(demap_profile), .table_index(demap_index), .table_data(demap_data),
    .table_ready, .payload_bytes,
    .wr_valid, .wr_circuit, .wr_data, .wr_count,
    .frame_valid, .frame_number, .frame_stamp, .switch_valid, .switch_frame, .land_valid, .land_frame,
    .restart(far_restart),
    .far_valid, .far_fc(), .far_cur, .far_nxt, .far_ann, .far_sw(), .far_lidx,
    .far_rdi(), .far_link(), .far_lcrc, .far_unu, .far_uack, .far_mism,
    .eth_valid(), .eth_data(), .eth_count(),
    .hcrc_errors, .length_mismatches, .dropped_frames, .container_errors(), .fill_events(), .error_words(),
    .restarts()
  );

  // RECOVERY CHANNELS
  logic        upd_valid, upd_gear, upd_ais, lof, locked;
  logic [3:0]  upd_circuit;
  logic [31:0] upd_error, upd_freq;
  logic [15:0] early_count, stale_count, outlier_count, lof_count, land_dropped_count;
  logic [15:0][15:0] slips;

  recovery_channel recovery (
    .clk(core_clk), .rst(core_reset), .mode(circuit_mode), .enable(circuit_enable),
    .frame_valid, .frame_number, .frame_stamp, .switch_valid, .switch_frame, .link_down(link_down || far_restart),
    .land_valid, .land_frame, .wr_valid, .wr_circuit, .wr_data, .wr_count,
    .tclk(line_tclk), .tdata(line_tdata),
    .tick, .upd_valid, .upd_circuit, .upd_frame(), .upd_kind(), .upd_error, .upd_integral(),
    .upd_freq, .upd_base(), .upd_gear, .upd_ais, .upd_slip(),
    .trk_valid(), .trk_frame(), .trk_code(), .trk_residual(), .trk_instant(), .trk_period(),
    .trk_offset(), .lof, .locked,
    .early_count, .stale_count, .outlier_count, .lof_count, .land_ignored_count(),
    .land_dropped_count, .bad_write_count(), .slips
  );

  // CIRCUIT STATUS
  // The pass results are kept per circuit so the host reads them from core_clk registers.
  logic [15:0][31:0] circuit_freq, circuit_error;
  logic [15:0]       circuit_ais, circuit_gear;
  logic [15:0][10:0] circuit_status;
  logic [15:0]       alarm_state;
  logic              circuit_alarm_event;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      for (int c = 0; c < 16; c++)
        circuit_freq[c] <= F_NOM_E1;
      circuit_error <= '0;
      circuit_ais <= '1;
      circuit_gear <= '0;
    end else if (upd_valid) begin
      circuit_freq[upd_circuit] <= upd_freq;
      circuit_error[upd_circuit] <= upd_error;
      circuit_ais[upd_circuit] <= upd_ais;
      circuit_gear[upd_circuit] <= upd_gear;
    end

  always_comb
    for (int c = 0; c < 16; c++)
      circuit_status[c] = {1'b0, circuit_gear[c], circuit_ais[c], 7'd0, los[c]};

  always_ff @(posedge core_clk)
    if (core_reset) begin
      alarm_state <= '0;
      circuit_alarm_event <= 1'b0;
    end else begin
      alarm_state <= los;
      circuit_alarm_event <= |(alarm_state ^ los);
    end

  // HOST
  // Counter slots in register-map order; units that do not exist yet give zero.
  localparam int COUNTERS = 169;
  logic [COUNTERS-1:0][31:0] counters;

  always_comb begin
    counters = '0;
    for (int c = 0; c < 16; c++)
      counters[8 * c] = 32'(slips[c]);
    counters[128] = 32'(lof_count);
    counters[129] = 32'(early_count);
    counters[130] = 32'(stale_count);
    counters[131] = 32'(outlier_count);
    counters[132] = 32'(land_dropped_count);
    counters[133] = 32'(hcrc_errors);
    counters[134] = 32'(length_mismatches);
    counters[135] = 32'(dropped_frames);
    counters[137] = 32'(control_crc_errors);
    counters[138] = 32'(control_repeats);
  end

  host_unit host (
    .clk(core_clk), .rst(core_reset),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable, .int_n(irq_n), .domain_reset(soft_reset),
    .frame_tick, .frame_count,
    .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg, .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg,
    .modem_link_up, .link_down, .receive_locked(locked),
    .cur_profile, .ann, .nxt_profile, .switch_frame(announced_frame), .unu_mask, .uack_mask, .mism_mask,
    .rdi, .link_up,
    .far_valid, .far_cur, .far_nxt, .far_ann, .far_lidx, .far_lcrc, .far_unu, .far_uack, .far_mism,
    .table_write(host_table_write), .table_write_ready(host_table_ready), .table_profile(host_table_profile),
    .table_index(host_table_index), .table_entry(host_table_entry), .table_check(host_table_check),
    .payload_bytes, .list_crc, .list_valid, .list_checking,
    .circuit_enable, .circuit_mode, .circuit_framing(), .circuit_status, .circuit_freq, .circuit_error,
    .circuit_alarm_event, .port_class(), .class_threshold(), .queue_drop_event(1'b0), .lof_event(lof),
    .counters
  );

endmodule
