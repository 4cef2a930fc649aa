// Ethernet side of one image: both MACs, PHY management, the queues and the SDRAM controller.
module ethernet_core (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             mem_clk,
  input  logic             mem_reset,
  input  logic             eth_tx_clk,
  input  logic             eth_tx_reset,
  input  logic [1:0]       eth_rx_clk,         // [k] is RXC of PHY k
  input  logic [1:0]       eth_rx_reset,

  // RGMII NIBBLES
  output logic [1:0][7:0]  tx_data,            // eth_tx_clk
  output logic [1:0][1:0]  tx_control,
  input  logic [1:0][7:0]  rx_data,            // eth_rx_clk[k]
  input  logic [1:0][1:0]  rx_control,

  // SDRAM PADS
  output logic             cke,
  output logic             cs_n,
  output logic             ras_n,
  output logic             cas_n,
  output logic             we_n,
  output logic [12:0]      address,
  output logic [1:0]       bank,
  output logic [3:0]       dqm,
  output logic [31:0]      dq_out,
  output logic             dq_enable,
  input  logic [31:0]      dq_in,

  // PHY MANAGEMENT
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_enable,
  input  logic             mdio_in,            // the pin, asynchronous

  // MAPPER AND DEMAPPER
  output logic             eth_valid,
  input  logic             eth_ready,
  output logic [31:0]      eth_data,
  input  logic             eth_in_valid,
  input  logic [31:0]      eth_in_data,
  input  logic [2:0]       eth_in_count,

  // REGISTERS AND STATUS
  input  logic [1:0][2:0]  default_class,
  input  logic [23:0]      pcp_map,
  input  logic [191:0]     dscp_map,
  input  logic [7:0][5:0]  class_threshold,
  input  logic             mdio_command_valid,
  input  logic             mdio_command_write,
  input  logic [4:0]       mdio_command_phy,
  input  logic [4:0]       mdio_command_register,
  input  logic [15:0]      mdio_command_data,
  output logic             mdio_busy,
  output logic [15:0]      mdio_read_data,
  output logic [14:0]      total_slots,
  output logic             rings_ready,
  output logic [7:0][11:0] ring_used,
  output logic             queue_drop_event,

  // COUNTER STREAMS, CHANNELS 3 TO 6
  output logic [3:0]       eth_count_valid,
  input  logic [3:0]       eth_count_ready,
  output logic [3:0][8:0]  eth_count_index,
  output logic [3:0][15:0] eth_count_amount
);

  // CORE RESET
  // The core reset is taken again for the whole Ethernet side, so its long route from the clock
  // and reset unit ends in one flip-flop instead of the queue manager's selection logic.
  logic core_local_reset;

  always_ff @(posedge core_clk) core_local_reset <= core_reset;

  logic queue_memory_reset;                     // memory side of the queue unit, see the controller

  // RECEIVERS
  logic [1:0]       frame_valid, frame_ready;
  logic [1:0][31:0] frame_data;

  for (genvar k = 0; k < 2; k++) begin : receive
    // The reset is taken again here, so its long route from the clock and reset unit ends in a
    // flip-flop of its own instead of the receiver's commit logic.
    logic local_reset;

    always_ff @(posedge eth_rx_clk[k] or posedge eth_rx_reset[k])
      if (eth_rx_reset[k]) local_reset <= 1'b1;
      else local_reset <= 1'b0;

    mac_receiver #(.PORT(k)) mac (
      .rx_clk(eth_rx_clk[k]), .rx_rst(local_reset), .rx_data(rx_data[k]), .rx_control(rx_control[k]),
      .core_clk, .core_rst(core_local_reset),
      .default_class(default_class[k]), .pcp_map, .dscp_map,
      .frame_valid(frame_valid[k]), .frame_ready(frame_ready[k]), .frame_data(frame_data[k]),
      .count_valid(eth_count_valid[k]), .count_ready(eth_count_ready[k]),
      .count_index(eth_count_index[k]), .count_amount(eth_count_amount[k])
    );
  end

  // Each frame stream reaches the queue unit through a register slice, so the manager's selection
  // never runs through a receiver's read logic into its FIFO's block RAM in one cycle.
  logic [1:0]       queue_rx_valid, queue_rx_ready;
  logic [1:0][31:0] queue_rx_data;

  for (genvar k = 0; k < 2; k++) begin : frame_slice
    stream_register #(.WIDTH(32)) slice (
      .clk(core_clk), .rst(core_local_reset),
      .in_valid(frame_valid[k]), .in_ready(frame_ready[k]), .in_data(frame_data[k]),
      .out_valid(queue_rx_valid[k]), .out_ready(queue_rx_ready[k]), .out_data(queue_rx_data[k])
    );
  end

  // QUEUES
  // The rings are shown ready only once the SDRAM has finished its power-up sequence.
  logic queue_rings_ready, memory_initialized, memory_initialized_seen;

  sync_bits #(.STAGES(2)) initialized_sync (
    .clk(core_clk), .rst(core_local_reset), .d(memory_initialized), .q(memory_initialized_seen)
  );

  assign rings_ready = queue_rings_ready && memory_initialized_seen;

  logic [1:0]       wr_valid, wr_first, wr_last, wr_good;
  logic [1:0][31:0] wr_data;
  logic [1:0][1:0]  wr_last_bytes;

  logic        command_valid, command_ready, command_write;
  logic [2:0]  command_class;
  logic [10:0] command_slot;
  logic [8:0]  command_words;
  logic        wdata_valid, wdata_ready;
  logic [31:0] wdata;
  logic [9:0]  wdata_level;
  logic        done_valid, done_ready;
  logic [2:0]  done_class;
  logic [10:0] done_slot;
  logic        rdata_valid, rdata_last;
  logic [31:0] rdata;
  logic [2:0]  rdata_class;
  logic [10:0] rdata_slot;
  logic [9:0]  rdata_space;

  queue_unit queues (
    .core_clk, .core_rst(core_local_reset),
    .rx_valid(queue_rx_valid), .rx_ready(queue_rx_ready), .rx_data(queue_rx_data), .class_threshold,
    .eth_valid, .eth_ready, .eth_data, .eth_in_valid, .eth_in_data, .eth_in_count,
    .wr_valid, .wr_data, .wr_first, .wr_last, .wr_last_bytes, .wr_good,
    .total_slots, .rings_ready(queue_rings_ready), .ring_used,
    .count_valid(eth_count_valid[3]), .count_ready(eth_count_ready[3]),
    .count_index(eth_count_index[3]), .count_amount(eth_count_amount[3]),
    .mem_clk, .mem_rst(queue_memory_reset),
    .command_valid, .command_ready, .command_write, .command_class, .command_slot, .command_words,
    .wdata_valid, .wdata_ready, .wdata, .wdata_level,
    .done_valid, .done_ready, .done_class, .done_slot,
    .rdata_valid, .rdata, .rdata_last, .rdata_class, .rdata_slot, .rdata_space
  );

  // The queue unit's memory side and then the controller take the memory reset from flip-flops
  // of their own, so the long route from the clock and reset unit ends in one flip-flop. The
  // controller leaves reset a cycle after the queue unit's memory side, and its ports are held
  // not ready meanwhile. Both flip-flops keep the asynchronous assertion, so the SDRAM pins are
  // quiet from the first edge of a clock that starts in reset, while the queue unit samples its
  // reset as data.
  logic controller_reset;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge mem_clk or posedge mem_reset)
    if (mem_reset) queue_memory_reset <= 1'b1;
    else queue_memory_reset <= 1'b0;

  always_ff @(posedge mem_clk or posedge queue_memory_reset)
    if (queue_memory_reset) controller_reset <= 1'b1;
    else controller_reset <= 1'b0;
  /* verilator lint_on SYNCASYNCNET */

  sdram_controller memory (
    .clk(mem_clk), .rst(controller_reset), .initialized(memory_initialized),
    .command_valid, .command_ready, .command_write, .command_class, .command_slot, .command_words,
    .wdata_valid, .wdata_ready, .wdata, .wdata_level,
    .done_valid, .done_ready, .done_class, .done_slot,
    .rdata_valid, .rdata, .rdata_last, .rdata_class, .rdata_slot, .rdata_space,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .address, .bank, .dqm, .dq_out, .dq_enable, .dq_in
  );

  // TRANSMITTERS
  logic [1:0]       transmit_count_valid, transmit_count_ready;
  logic [1:0][8:0]  transmit_count_index;
  logic [1:0][15:0] transmit_count_amount;

  for (genvar k = 0; k < 2; k++) begin : transmit
    mac_transmitter #(.PORT(k)) mac (
      .core_clk, .core_rst(core_local_reset),
      .wr_valid(wr_valid[k]), .wr_data(wr_data[k]), .wr_first(wr_first[k]), .wr_last(wr_last[k]),
      .wr_last_bytes(wr_last_bytes[k]), .wr_good(wr_good[k]),
      .tx_clk(eth_tx_clk), .tx_rst(eth_tx_reset), .tx_data(tx_data[k]), .tx_control(tx_control[k]),
      .count_valid(transmit_count_valid[k]), .count_ready(transmit_count_ready[k]),
      .count_index(transmit_count_index[k]), .count_amount(transmit_count_amount[k])
    );
  end

  // channel 5 carries both transmitters
  counter_merge #(.N(2)) transmit_counts (
    .clk(core_clk), .rst(core_local_reset),
    .in_valid(transmit_count_valid), .in_ready(transmit_count_ready),
    .in_index(transmit_count_index), .in_amount(transmit_count_amount),
    .out_valid(eth_count_valid[2]), .out_ready(eth_count_ready[2]),
    .out_index(eth_count_index[2]), .out_amount(eth_count_amount[2])
  );

  // PHY MANAGEMENT
  mdio_master management (
    .core_clk, .core_rst(core_local_reset),
    .command_valid(mdio_command_valid), .command_write(mdio_command_write), .command_phy(mdio_command_phy),
    .command_register(mdio_command_register), .command_data(mdio_command_data),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_enable, .mdio_in
  );

  // QUEUE DROP EVENT
  // One cycle for every frame refused by class, at a receive FIFO or at admission, and for
  // every queued frame lost by a mem_clk reset, taken from the counter streams as the bank
  // accepts them. Port counters are 0x180 + 32 k + n, ring losses 0x1C0 + c.
  function automatic logic is_drop(input logic [8:3] index);
    return index[8:6] == 3'b110 && (index[4:3] == 2'b01 || index[4:3] == 2'b10) || index == 6'h38;
  endfunction

  always_ff @(posedge core_clk)
    if (core_local_reset) queue_drop_event <= 1'b0;
    else queue_drop_event <= eth_count_valid[0] && eth_count_ready[0] && is_drop(eth_count_index[0][8:3])
                             || eth_count_valid[1] && eth_count_ready[1] && is_drop(eth_count_index[1][8:3])
                             || eth_count_valid[3] && eth_count_ready[3] && is_drop(eth_count_index[3][8:3]);

endmodule
