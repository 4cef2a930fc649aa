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
  output logic [6:0]  soft_reset,
  input  logic [1:0]  pll_locked,             // asynchronous, [0] PLL A, [1] PLL B

  // ETHERNET REGISTERS AND STATUS
  output logic [1:0][2:0] default_class,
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
  input  logic        queue_drop_event,

  // ETHERNET BYTES OF THE RADIO FRAME
  input  logic        eth_valid,              // GFP word stream into the mapper
  output logic        eth_ready,
  input  logic [31:0] eth_data,
  output logic        eth_in_valid,           // bytes from the demapper, left-aligned
  output logic [31:0] eth_in_data,
  output logic [2:0]  eth_in_count,

  // ETHERNET COUNTER STREAMS, CHANNELS 3 TO 6
  input  logic [3:0]        eth_count_valid,
  output logic [3:0]        eth_count_ready,
  input  logic [3:0][8:0]   eth_count_index,
  input  logic [3:0][15:0]  eth_count_amount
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
  logic [15:0] los, line_valid, line_bit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] late_frames, skipped_frames;   // counted by the LSB
  /* verilator lint_on UNUSEDSIGNAL */

  // The GFP stream enters through a register slice, so the encapsulator's handshake stays off the
  // mapper's issue logic.
  logic        map_eth_valid, map_eth_ready;
  logic [31:0] map_eth_data;

  stream_register #(.WIDTH(32)) eth_slice (
    .clk(core_clk), .rst(core_reset), .in_valid(eth_valid), .in_ready(eth_ready), .in_data(eth_data),
    .out_valid(map_eth_valid), .out_ready(map_eth_ready), .out_data(map_eth_data)
  );

  mapper map (
    .clk(core_clk), .rst(core_reset),
    .rclk_pin(line_rclk), .rdata_pin(line_rdata), .mode(circuit_mode), .los, .line_valid, .line_bit,
    .frame_tick, .frame_count,
    .cur_profile, .ann, .nxt_profile, .switch_frame(announced_frame),
    .unu_mask, .uack_mask, .mism_mask, .rdi, .link_up,
    .table_read, .table_profile(map_profile), .table_index(map_index), .table_data(map_data),
    .table_ready, .payload_bytes, .list_crc,
    .eth_valid(map_eth_valid), .eth_ready(map_eth_ready), .eth_data(map_eth_data),
    .tx_valid, .tx_ready, .tx_data, .tx_sof, .tx_eof,
    .late_frames, .skipped_frames
  );

  // MODEM LINK
  logic        tx_word_valid, tx_word_ready, rx_word_valid, rx_word_error;
  logic [63:0] tx_word, rx_word;
  logic        rx_valid, rx_ready, rx_sof, rx_eof, rx_error, frame_start, link_down;
  logic [31:0] rx_data;
  logic        ctl_tx_valid, ctl_tx_ready, ctl_rx_valid, modem_link_up;
  logic [7:0]  ctl_tx_type, ctl_rx_type;
  logic [39:0] ctl_tx_arg, ctl_rx_arg;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] control_crc_errors, control_repeats;   // counted by the LSB
  /* verilator lint_on UNUSEDSIGNAL */
  logic        link_rx_count_valid, link_rx_count_ready, link_tx_count_valid, link_tx_count_ready;
  logic [8:0]  link_rx_count_index, link_tx_count_index;
  logic [15:0] link_rx_count_amount, link_tx_count_amount;
  logic        modem_clock_lost;

  mdm_link_tx link_tx (
    .core_clk, .rst(core_reset), .frame_valid(tx_valid), .frame_ready(tx_ready), .frame_data(tx_data),
    .frame_sof(tx_sof), .frame_eof(tx_eof), .frame_level(),
    .count_valid(link_tx_count_valid), .count_ready(link_tx_count_ready), .count_index(link_tx_count_index),
    .count_amount(link_tx_count_amount),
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
    .modem_link_up, .clock_lost(modem_clock_lost), .link_down,
    .count_valid(link_rx_count_valid), .count_ready(link_rx_count_ready), .count_index(link_rx_count_index),
    .count_amount(link_rx_count_amount)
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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] hcrc_errors, length_mismatches, dropped_frames;   // counted by the LSB
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] container_error, fill_event;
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
    .eth_valid(eth_in_valid), .eth_data(eth_in_data), .eth_count(eth_in_count),
    .hcrc_errors, .length_mismatches, .dropped_frames, .container_errors(), .fill_events(), .error_words(),
    .restarts(), .container_error, .fill_event
  );

  // RECOVERY CHANNELS
  logic        upd_valid, upd_gear, upd_ais, lof, locked;
  logic [3:0]  upd_circuit;
  logic [31:0] upd_error, upd_freq;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] early_count, stale_count, outlier_count, lof_count, land_dropped_count;   // counted by the LSB
  /* verilator lint_on UNUSEDSIGNAL */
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

  // FRAMERS
  logic [15:0]      circuit_framing, alarm_change, service_fault;
  logic [15:0][4:0] line_status, egress_status;
  logic             second_tick;
  logic             framer_count_valid, framer_count_ready;
  logic [8:0]       framer_count_index;
  logic [15:0]      framer_count_amount;

  framer_bank framers (
    .clk(core_clk), .rst(core_reset), .mode(circuit_mode), .framing(circuit_framing),
    .line_valid, .line_bit, .los, .tclk(line_tclk), .tdata(line_tdata), .sending_ais(circuit_ais), .second_tick,
    .line_status, .egress_status, .alarm_change, .service_fault,
    .count_valid(framer_count_valid), .count_ready(framer_count_ready), .count_index(framer_count_index),
    .count_amount(framer_count_amount)
  );

  // The egress alarm bit is any egress alarm but multiframe alignment.
  for (genvar c = 0; c < 16; c++) begin : status
    assign circuit_status[c] = {|egress_status[c][3:0], circuit_gear[c], circuit_ais[c], 3'd0, line_status[c]};
  end

  // COUNTER EVENTS
  // Each 16-bit unit counter steps by one at most per cycle, so its LSB toggles on every event and
  // one flip-flop turns it into a pulse. The rest of the counter has no load and is removed.
  function automatic logic [8:0] circuit_counter(input int c, input int kind);
    return 9'(8 * c + kind);
  endfunction

  localparam int RECOVERY_EVENTS = 21;
  localparam logic [9*RECOVERY_EVENTS-1:0] RECOVERY_INDEX = {
    9'h104, 9'h103, 9'h102, 9'h101, 9'h100,
    circuit_counter(15, 0), circuit_counter(14, 0), circuit_counter(13, 0), circuit_counter(12, 0),
    circuit_counter(11, 0), circuit_counter(10, 0), circuit_counter(9, 0), circuit_counter(8, 0),
    circuit_counter(7, 0), circuit_counter(6, 0), circuit_counter(5, 0), circuit_counter(4, 0),
    circuit_counter(3, 0), circuit_counter(2, 0), circuit_counter(1, 0), circuit_counter(0, 0)
  };

  logic [RECOVERY_EVENTS-1:0] recovery_lsb, recovery_lsb_last;

  for (genvar c = 0; c < 16; c++) begin : slip_lsb
    assign recovery_lsb[c] = slips[c][0];
  end

  assign recovery_lsb[20:16] = {land_dropped_count[0], outlier_count[0], stale_count[0], early_count[0], lof_count[0]};

  // Frame, header and mapper events, with the per-circuit container events first
  localparam int FRAME_EVENTS = 38;
  localparam logic [9*FRAME_EVENTS-1:0] FRAME_INDEX = {
    9'h111, 9'h110, 9'h10A, 9'h109, 9'h108, 9'h105,
    circuit_counter(15, 2), circuit_counter(14, 2), circuit_counter(13, 2), circuit_counter(12, 2),
    circuit_counter(11, 2), circuit_counter(10, 2), circuit_counter(9, 2), circuit_counter(8, 2),
    circuit_counter(7, 2), circuit_counter(6, 2), circuit_counter(5, 2), circuit_counter(4, 2),
    circuit_counter(3, 2), circuit_counter(2, 2), circuit_counter(1, 2), circuit_counter(0, 2),
    circuit_counter(15, 1), circuit_counter(14, 1), circuit_counter(13, 1), circuit_counter(12, 1),
    circuit_counter(11, 1), circuit_counter(10, 1), circuit_counter(9, 1), circuit_counter(8, 1),
    circuit_counter(7, 1), circuit_counter(6, 1), circuit_counter(5, 1), circuit_counter(4, 1),
    circuit_counter(3, 1), circuit_counter(2, 1), circuit_counter(1, 1), circuit_counter(0, 1)
  };

  logic [4:0] frame_lsb, frame_lsb_last;

  assign frame_lsb = {skipped_frames[0], late_frames[0], dropped_frames[0], length_mismatches[0], hcrc_errors[0]};

  // Control-word events have a collector of their own, because a burst of bad words can come
  // every four cycles.
  logic [1:0] control_lsb, control_lsb_last;

  assign control_lsb = {control_repeats[0], control_crc_errors[0]};

  always_ff @(posedge core_clk)
    if (core_reset) begin
      recovery_lsb_last <= '0;
      frame_lsb_last <= '0;
      control_lsb_last <= '0;
    end else begin
      recovery_lsb_last <= recovery_lsb;
      frame_lsb_last <= frame_lsb;
      control_lsb_last <= control_lsb;
    end

  logic [6:0]       count_valid, count_ready;
  logic [6:0][8:0]  count_index;
  logic [6:0][15:0] count_amount;
  logic [1:0]       channel_valid, channel_ready;
  logic [1:0][8:0]  channel_index;
  logic [1:0][15:0] channel_amount;

  event_collector #(.N(RECOVERY_EVENTS), .INDEX(RECOVERY_INDEX)) recovery_events (
    .clk(core_clk), .rst(core_reset), .pulse(recovery_lsb ^ recovery_lsb_last),
    .count_valid(count_valid[0]), .count_ready(count_ready[0]), .count_index(count_index[0]),
    .count_amount(count_amount[0])
  );

  event_collector #(.N(FRAME_EVENTS), .INDEX(FRAME_INDEX)) frame_events (
    .clk(core_clk), .rst(core_reset),
    .pulse({frame_lsb ^ frame_lsb_last, far_restart, fill_event, container_error}),
    .count_valid(channel_valid[0]), .count_ready(channel_ready[0]), .count_index(channel_index[0]),
    .count_amount(channel_amount[0])
  );

  event_collector #(.N(2), .INDEX({9'h10D, 9'h10C})) control_events (
    .clk(core_clk), .rst(core_reset), .pulse(control_lsb ^ control_lsb_last),
    .count_valid(channel_valid[1]), .count_ready(channel_ready[1]), .count_index(channel_index[1]),
    .count_amount(channel_amount[1])
  );

  // The frame event collector sits by the demapper and the merge by the modem link, so its
  // stream crosses a register slice, and the merge's grant never reaches the collector's counts
  // across the die in the same cycle.
  logic        frame_channel_valid, frame_channel_ready;
  logic [8:0]  frame_channel_index;
  logic [15:0] frame_channel_amount;

  stream_register #(.WIDTH(25)) frame_channel_slice (
    .clk(core_clk), .rst(core_reset),
    .in_valid(channel_valid[0]), .in_ready(channel_ready[0]), .in_data({channel_index[0], channel_amount[0]}),
    .out_valid(frame_channel_valid), .out_ready(frame_channel_ready),
    .out_data({frame_channel_index, frame_channel_amount})
  );

  counter_merge #(.N(4)) link_counts (
    .clk(core_clk), .rst(core_reset),
    .in_valid({link_tx_count_valid, link_rx_count_valid, channel_valid[1], frame_channel_valid}),
    .in_ready({link_tx_count_ready, link_rx_count_ready, channel_ready[1], frame_channel_ready}),
    .in_index({link_tx_count_index, link_rx_count_index, channel_index[1], frame_channel_index}),
    .in_amount({link_tx_count_amount, link_rx_count_amount, channel_amount[1], frame_channel_amount}),
    .out_valid(count_valid[1]), .out_ready(count_ready[1]), .out_index(count_index[1]),
    .out_amount(count_amount[1])
  );

  assign {count_valid[2], count_index[2], count_amount[2]} = {framer_count_valid, framer_count_index, framer_count_amount};
  assign framer_count_ready = count_ready[2];
  assign count_valid[6:3] = eth_count_valid;
  assign count_index[6:3] = eth_count_index;
  assign count_amount[6:3] = eth_count_amount;
  assign eth_count_ready = count_ready[6:3];

  // Every counter stream enters the host through a register slice, so the bank's grant never
  // reaches a collector's flags or a source unit across the die in the same cycle.
  logic [6:0]       bank_valid, bank_ready;
  logic [6:0][8:0]  bank_index;
  logic [6:0][15:0] bank_amount;

  for (genvar k = 0; k < 7; k++) begin : count_slice
    stream_register #(.WIDTH(25)) slice (
      .clk(core_clk), .rst(core_reset),
      .in_valid(count_valid[k]), .in_ready(count_ready[k]), .in_data({count_index[k], count_amount[k]}),
      .out_valid(bank_valid[k]), .out_ready(bank_ready[k]), .out_data({bank_index[k], bank_amount[k]})
    );
  end

  // HOST
  host_unit host (
    .clk(core_clk), .rst(core_reset),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable, .int_n(irq_n), .domain_reset(soft_reset),
    .second_tick, .pll_locked, .modem_clock_lost,
    .frame_tick, .frame_count,
    .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg, .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg,
    .modem_link_up, .link_down, .receive_locked(locked),
    .cur_profile, .ann, .nxt_profile, .switch_frame(announced_frame), .unu_mask, .uack_mask, .mism_mask,
    .rdi, .link_up,
    .far_valid, .far_cur, .far_nxt, .far_ann, .far_lidx, .far_lcrc, .far_unu, .far_uack, .far_mism,
    .table_write(host_table_write), .table_write_ready(host_table_ready), .table_profile(host_table_profile),
    .table_index(host_table_index), .table_entry(host_table_entry), .table_check(host_table_check),
    .payload_bytes, .list_crc, .list_valid, .list_checking,
    .circuit_enable, .circuit_mode, .circuit_framing, .circuit_status, .circuit_freq, .circuit_error,
    .egress_status, .alarm_change, .service_fault, .circuit_alarm_event(1'b0),
    .port_class(default_class), .pcp_map, .dscp_map, .class_threshold,
    .mdio_command_valid, .mdio_command_write, .mdio_command_phy, .mdio_command_register, .mdio_command_data,
    .mdio_busy, .mdio_read_data, .phy_reset_n, .total_slots, .rings_ready, .ring_used, .queue_drop_event,
    .lof_event(lof), .count_valid(bank_valid), .count_ready(bank_ready), .count_index(bank_index),
    .count_amount(bank_amount)
  );

endmodule
