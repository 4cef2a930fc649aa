// One end of the hop: host unit, profile table and a frame timer that behaves as the mapper's.
module host_end
  import host_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  int          frame_cycles,
  input  int          first_tick,           // cycles from reset to the first tick

  // PINS
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        int_n,
  output logic [6:0]  domain_reset,

  // FRAMES
  output logic        frame_tick,
  output logic [31:0] frame_count,
  output header_t     header,               // what the mapper samples in a tick cycle

  // CONTROL WORDS
  output logic        ctl_tx_valid,
  input  logic        ctl_tx_ready,
  output logic [7:0]  ctl_tx_type,
  output logic [39:0] ctl_tx_arg,
  input  logic        ctl_rx_valid,
  input  logic [7:0]  ctl_rx_type,
  input  logic [39:0] ctl_rx_arg,
  input  logic        modem_link_up,
  input  logic        link_down,
  input  logic        receive_locked,

  // FAR HEADERS
  input  logic        far_valid,
  input  header_t     far_header,

  // CIRCUITS, ETHERNET AND COUNTERS
  input  logic [15:0][10:0] circuit_status,
  input  logic [15:0][31:0] circuit_freq,
  input  logic [15:0][31:0] circuit_error,
  input  logic        circuit_alarm_event,
  input  logic        queue_drop_event,
  input  logic        lof_event,
  input  logic [6:0]        count_valid,     // counter streams, channels 0 to 6
  output logic [6:0]        count_ready,
  input  logic [6:0][8:0]   count_index,
  input  logic [6:0][15:0]  count_amount,
  output logic [15:0] circuit_enable,
  output logic [15:0] circuit_mode,
  output logic [15:0] circuit_framing,
  output logic [1:0][2:0] port_class,
  output logic [7:0][5:0] class_threshold,

  // TABLE
  output logic        table_ready,
  output logic        table_write_seen,     // an entry was written into the table
  output logic [3:0]  table_write_profile,
  output logic [PROFILES-1:0][15:0] list_crc,
  output logic [PROFILES-1:0]       list_valid,

  // PROBES, ONLY TO LOCATE CYCLES
  output logic        before_tick,          // the next cycle is a tick cycle
  output logic        bus_write,
  output logic [14:0] bus_address,
  output logic [9:0]  open_mask
);

  // FRAME TIMER
  int timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= first_tick - 1;
      frame_tick <= 1'b0;
      frame_count <= '0;
    end else begin
      timer <= timer == 0 ? frame_cycles - 1 : timer - 1;
      frame_tick <= timer == 0;
      if (frame_tick) frame_count <= frame_count + 32'd1;
    end
  end

  // HOST UNIT
  logic [3:0]  cur_profile, nxt_profile;
  logic        ann, rdi, link_up;
  logic [31:0] switch_frame;
  logic [9:0]  unu_mask, uack_mask, mism_mask;
  logic        table_write, table_write_ready, table_check;
  logic [3:0]  table_profile;
  logic [8:0]  table_index;
  logic [17:0] table_entry;
  logic [PROFILES-1:0][12:0] payload_bytes;
  logic [PROFILES-1:0]       list_checking;

  host_unit dut (
    .clk, .rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable, .int_n,
    .domain_reset,
    .frame_tick, .frame_count,
    .ctl_tx_valid, .ctl_tx_ready, .ctl_tx_type, .ctl_tx_arg,
    .ctl_rx_valid, .ctl_rx_type, .ctl_rx_arg,
    .modem_link_up, .link_down, .receive_locked,
    .cur_profile, .ann, .nxt_profile, .switch_frame, .unu_mask, .uack_mask, .mism_mask, .rdi, .link_up,
    .far_valid, .far_cur(far_header.cur), .far_nxt(far_header.nxt), .far_ann(far_header.ann),
    .far_lidx(far_header.lidx), .far_lcrc(far_header.lcrc), .far_unu(far_header.unu),
    .far_uack(far_header.uack), .far_mism(far_header.mism),
    .table_write, .table_write_ready, .table_profile, .table_index, .table_entry, .table_check,
    .payload_bytes, .list_crc, .list_valid, .list_checking,
    .circuit_enable, .circuit_mode, .circuit_framing,
    .circuit_status, .circuit_freq, .circuit_error, .circuit_alarm_event,
    .port_class, .class_threshold, .queue_drop_event,
    .lof_event, .count_valid, .count_ready, .count_index, .count_amount
  );

  // PROFILE TABLE, MAPPER PORT IDLE
  logic [17:0] map_data, demap_data;

  profile_table lists (
    .clk, .rst,
    .map_read(1'b0), .map_profile(4'd0), .map_index(9'd0), .map_data,
    .demap_profile(4'd0), .demap_index(9'd0), .demap_data,
    .host_write(table_write), .host_write_ready(table_write_ready),
    .host_profile(table_profile), .host_index(table_index), .host_entry(table_entry),
    .host_size_write(1'b0), .host_size(13'd0), .host_check(table_check),
    .ready(table_ready), .payload_bytes, .list_crc, .list_valid, .list_checking
  );

  assign table_write_seen = table_write && table_write_ready;
  assign before_tick = timer == 0 && !rst;
  assign bus_write = dut.bus_write;
  assign bus_address = dut.bus_address;
  assign open_mask = dut.open_mask;
  assign table_write_profile = table_profile;

  // HEADER AS SAMPLED
  // NXT equals CUR while no switch is announced, and mask bits of missing profiles are sent as 0.
  localparam logic [9:0] EXISTS = 10'((1 << PROFILES) - 1);

  always_comb begin
    header.fc = frame_count;
    header.cur = cur_profile;
    header.nxt = ann ? nxt_profile : cur_profile;
    header.ann = ann;
    header.sw = switch_frame;
    header.lidx = 4'(frame_count % PROFILES);
    header.lcrc = list_crc[frame_count % PROFILES];
    header.unu = unu_mask & EXISTS;
    header.uack = uack_mask & EXISTS;
    header.mism = mism_mask & EXISTS;
    header.rdi = rdi;
    header.link = link_up;
  end

endmodule
