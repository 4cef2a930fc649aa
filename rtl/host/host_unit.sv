// Host unit: SPI slave, register bank, profile handshake and the host copy of the run lists.
module host_unit
  import downpour_pkg::PROFILES;
#(
  parameter int PROFILE_COUNT = PROFILES
) (
  input  logic        clk,
  input  logic        rst,

  // PINS
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        int_n,

  // SYSTEM
  output logic [6:0]  domain_reset,
  output logic        second_tick,
  input  logic [1:0]  pll_locked,           // asynchronous, [0] PLL A, [1] PLL B
  input  logic        modem_clock_lost,

  // FRAME TIMING AND CONTROL WORDS
  input  logic        frame_tick,
  input  logic [31:0] frame_count,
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

  // MAPPER
  output logic [3:0]  cur_profile,
  output logic        ann,
  output logic [3:0]  nxt_profile,
  output logic [31:0] switch_frame,
  output logic [9:0]  unu_mask,
  output logic [9:0]  uack_mask,
  output logic [9:0]  mism_mask,
  output logic        rdi,
  output logic        link_up,

  // DEMAPPER
  input  logic        far_valid,
  input  logic [3:0]  far_cur,
  input  logic [3:0]  far_nxt,
  input  logic        far_ann,
  input  logic [3:0]  far_lidx,
  input  logic [15:0] far_lcrc,
  input  logic [9:0]  far_unu,
  input  logic [9:0]  far_uack,
  input  logic [9:0]  far_mism,

  // PROFILE TABLE HOST PORT
  output logic        table_write,
  input  logic        table_write_ready,
  output logic [3:0]  table_profile,
  output logic [8:0]  table_index,
  output logic [17:0] table_entry,
  output logic        table_check,
  input  logic [PROFILE_COUNT-1:0][12:0] payload_bytes,
  input  logic [PROFILE_COUNT-1:0][15:0] list_crc,
  input  logic [PROFILE_COUNT-1:0]       list_valid,
  input  logic [PROFILE_COUNT-1:0]       list_checking,

  // CIRCUITS
  output logic [15:0] circuit_enable,
  output logic [15:0] circuit_mode,
  output logic [15:0] circuit_framing,
  input  logic [15:0][10:0] circuit_status,
  input  logic [15:0][31:0] circuit_freq,
  input  logic [15:0][31:0] circuit_error,
  input  logic [15:0][4:0]  egress_status,
  input  logic [15:0] alarm_change,
  input  logic [15:0] service_fault,
  input  logic        circuit_alarm_event,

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
  input  logic        queue_drop_event,

  // COUNTERS
  input  logic        lof_event,
  input  logic [6:0]        count_valid,
  output logic [6:0]        count_ready,
  input  logic [6:0][8:0]   count_index,
  input  logic [6:0][15:0]  count_amount
);

  localparam int LIST_ADDRESS = $clog2(PROFILE_COUNT) + 9;

  // BUS
  logic        bus_read, bus_write, bus_rdata_valid;
  logic [14:0] bus_address;
  logic [31:0] bus_wdata, bus_rdata;

  spi_slave spi (
    .clk(clk),
    .rst(rst),
    .sck_pin(spi_sck),
    .cs_n_pin(spi_cs_n),
    .mosi_pin(spi_mosi),
    .miso(spi_miso),
    .miso_enable(spi_miso_enable),
    .bus_read(bus_read),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_wdata(bus_wdata),
    .bus_rdata_valid(bus_rdata_valid),
    .bus_rdata(bus_rdata)
  );

  // HANDSHAKE
  logic        force_valid, force_waiting;
  logic [3:0]  force_profile;
  logic        list_unlock, list_lock;
  logic [3:0]  list_select;
  logic        entry_write;
  logic [3:0]  entry_profile;
  logic [8:0]  entry_index;
  logic [17:0] entry_data;
  logic        confirm_outstanding;
  logic [3:0]  receive_profile;
  logic [9:0]  open_mask, mismatch_reported, in_use;
  logic [PROFILE_COUNT-1:0][15:0] far_crc;
  logic        check_failed;
  logic [15:0] steps_taken, steps_refused;
  logic        step_event, refuse_event, table_error, mismatch_change;

  profile_handshake #(.PROFILE_COUNT(PROFILE_COUNT)) handshake (.*);

  // LIST READ COPY
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] entry_read_address;          // the top profile bit is used with more than eight profiles
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] entry_read_data;

  list_shadow #(.PROFILE_COUNT(PROFILE_COUNT)) shadow (
    .clk(clk),
    .rst(rst),
    .payload_bytes(payload_bytes),
    .write(table_write && table_write_ready),
    .write_profile(table_profile),
    .write_index(table_index),
    .write_entry(table_entry),
    .read_address(LIST_ADDRESS'(entry_read_address)),
    .read_data(entry_read_data)
  );

  // SYSTEM STATUS
  logic [1:0] pll_locked_sync;

  sync_bits #(.WIDTH(2), .STAGES(2)) pll_sync (.clk(clk), .rst(rst), .d(pll_locked), .q(pll_locked_sync));

  // REGISTERS
  register_bank #(.PROFILE_COUNT(PROFILE_COUNT)) registers (
    .switch_low(switch_frame[15:0]),
    .system_status({rings_ready, modem_clock_lost, pll_locked_sync}),
    .*
  );

endmodule
